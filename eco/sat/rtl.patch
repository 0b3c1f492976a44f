Revision B, RTL: saturation flags (IRQ_STATUS and IRQ_ENABLE bits 26:19) and ID 0x5A535002.
Applied by 'make sat-src' with patch -p1 to a copy of the sources in build/sat/src.

diff -ru a/rtl/zsp.sv b/rtl/zsp.sv
--- a/rtl/zsp.sv
+++ b/rtl/zsp.sv
@@ -235,6 +235,8 @@
   logic [BIN_BITS-1:0]                sum_bin;
   logic                               dump_valid;
   logic [WINDOW_BITS-1:0]             dump_window;
+  logic                               saturated_valid;
+  logic [WINDOW_BITS-1:0]             saturated_window;
   logic [WINDOWS-1:0]                 busy_back;
 
   // Readout
@@ -247,12 +249,12 @@
   assign win_busy = busy_front | busy_back;
 
   // A figure clear wakes the block, because the unit that holds the figure
-  // must see the clear on a running clock. A dump event and the sync error
-  // flag keep it awake until they fall, or their gated flops would hold
-  // them high at idle and the register port would raise the interrupt again
-  // after every clear.
+  // must see the clear on a running clock. A dump event, a saturation event
+  // and the sync error flag keep it awake until they fall, or their gated
+  // flops would hold them high at idle and the register port would raise
+  // the interrupt again after every clear.
   assign wake = |cfg_enable | |win_busy | readout_busy | clear_max_burst | clear_max_transform
-              | dump_valid | sync_error;
+              | dump_valid | saturated_valid | sync_error;
 
   logic                               active_div4;
 
@@ -305,6 +307,8 @@
     .sync_error          (sync_error),
     .dump_valid          (dump_valid),
     .dump_window         (dump_window),
+    .saturated_valid     (saturated_valid),
+    .saturated_window    (saturated_window),
     .lost_valid          (lost_event_valid),
     .lost_ready          (lost_event_ready),
     .lost_window         (lost_event_window),
@@ -811,6 +815,8 @@
     .sum_bin      (sum_bin),
     .dump_valid   (dump_valid),
     .dump_window  (dump_window),
+    .saturated_valid  (saturated_valid),
+    .saturated_window (saturated_window),
     .busy_fft     (busy_fft),
     .busy_back    (busy_back)
   );
diff -ru a/rtl/zsp_accum.sv b/rtl/zsp_accum.sv
--- a/rtl/zsp_accum.sv
+++ b/rtl/zsp_accum.sv
@@ -48,16 +48,16 @@
   // Events and status
   output logic                   dump_valid,
   output logic [WINDOW_BITS-1:0] dump_window,
+  output logic                   saturated_valid,
+  output logic [WINDOW_BITS-1:0] saturated_window,
   input  logic [WINDOWS-1:0]     busy_fft,
   output logic [WINDOWS-1:0]     busy_back
 );
 
   localparam int ENTRY_BITS = 32 + WINDOW_BITS + 1 + BIN_BITS;
 
-  function automatic logic [31:0] saturating_add(input logic [31:0] left, input logic [31:0] right);
-    logic [32:0] total;
-    total = 33'(left) + 33'(right);
-    saturating_add = total[32] ? 32'hFFFF_FFFF : total[31:0];
+  function automatic logic [31:0] saturate(input logic [32:0] total);
+    saturate = total[32] ? 32'hFFFF_FFFF : total[31:0];
   endfunction
 
   // ------------------------------------------------------------------------
@@ -140,8 +140,11 @@
   logic [8:0]  dump_pair;
   logic [31:0] dump_low;
   logic [31:0] dump_high;
+  logic [32:0] total_low;
+  logic [32:0] total_high;
   logic [31:0] sum_low;
   logic [31:0] sum_high;
+  logic        saturated;
 
   // The clk_div4 registers load only while the block is active, so that
   // their clock gates close at idle, when clk_div4 keeps running.
@@ -159,8 +162,15 @@
                       && (!last || dump_free);
   assign read_issue = active && !discard && !first && !read_word[9] && !write_valid
                       && (!read_outstanding || compute);
-  assign sum_low    = first ? even_power : saturating_add(read_data[31:0], even_power);
-  assign sum_high   = first ? head_power : saturating_add(read_data[63:32], head_power);
+  assign total_low  = 33'(read_data[31:0]) + 33'(even_power);
+  assign total_high = 33'(read_data[63:32]) + 33'(head_power);
+  assign sum_low    = first ? even_power : saturate(total_low);
+  assign sum_high   = first ? head_power : saturate(total_high);
+
+  // An add saturates when the carry of either half is set. The adders also
+  // sum the stored word while the first spectrum is written, so the carry
+  // counts only in a compute cycle that is not the first spectrum's.
+  assign saturated  = compute && !first && (total_low[32] || total_high[32]);
 
   always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
     if (!rst_div4_n) begin
@@ -298,6 +308,23 @@
   assign sum_bin    = {dump_pair, dump_half};
 
   // ------------------------------------------------------------------------
+  // Saturation event
+  // ------------------------------------------------------------------------
+  // One pulse for each saturating compute cycle, with the window beside it,
+  // since window may take the next spectrum's value on the following edge.
+  // The flops load on every active clk_div4 edge, so the pulse falls on the
+  // next edge; the block stays active until it has fallen.
+  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
+    if (!rst_div4_n) begin
+      saturated_valid  <= 1'b0;
+      saturated_window <= '0;
+    end else if (active_div4) begin
+      saturated_valid  <= saturated;
+      saturated_window <= window;
+    end
+  end
+
+  // ------------------------------------------------------------------------
   // Busy windows
   // ------------------------------------------------------------------------
   always_comb begin
diff -ru a/rtl/zsp_regport.sv b/rtl/zsp_regport.sv
--- a/rtl/zsp_regport.sv
+++ b/rtl/zsp_regport.sv
@@ -24,6 +24,8 @@
   input  logic                     sync_error,
   input  logic                     dump_valid,
   input  logic [WINDOW_BITS-1:0]   dump_window,
+  input  logic                     saturated_valid,
+  input  logic [WINDOW_BITS-1:0]   saturated_window,
   input  logic                     lost_valid,
   output logic                     lost_ready,
   input  logic [WINDOW_BITS-1:0]   lost_window,
@@ -42,7 +44,7 @@
   // ------------------------------------------------------------------------
   // Register map
   // ------------------------------------------------------------------------
-  localparam logic [31:0] ID_VALUE           = 32'h5A53_5001;
+  localparam logic [31:0] ID_VALUE           = 32'h5A53_5002;
   localparam logic [7:0]  ADDR_ID            = 8'h00;
   localparam logic [7:0]  ADDR_STATUS        = 8'h01;
   localparam logic [7:0]  ADDR_IRQ           = 8'h02;
@@ -52,10 +54,11 @@
   localparam logic [1:0]  WIN_CONFIG         = 2'd0;
   localparam logic [1:0]  WIN_FREQ           = 2'd1;
   localparam logic [1:0]  WIN_LOST           = 2'd2;
-  localparam int          IRQ_BITS           = 19;
+  localparam int          IRQ_BITS           = 27;
   localparam int          IRQ_ENABLE_REFUSED = 16;
   localparam int          IRQ_SETUP_REFUSED  = 17;
   localparam int          IRQ_SYNC_ERROR     = 18;
+  localparam int          IRQ_SATURATED      = 19;
   localparam logic [15:0] LOST_MAX           = 16'hFFFF;
   localparam int          RATE_LIMIT         = 64;
 
@@ -266,6 +269,7 @@
     for (int w = 0; w < WINDOWS; w++) begin
       irq_events[w]           = lost_valid && (lost_window == 3'(w));
       irq_events[WINDOWS + w] = dump_valid && (dump_window == 3'(w));
+      irq_events[IRQ_SATURATED + w] = saturated_valid && (saturated_window == 3'(w));
     end
     irq_events[IRQ_ENABLE_REFUSED] = enable_refused;
     irq_events[IRQ_SETUP_REFUSED]  = setup_refused;
