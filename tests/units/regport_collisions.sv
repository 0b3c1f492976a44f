// ==========================================================================
// regport_collisions.sv  Same-cycle clears and events at the register port
// ==========================================================================

`timescale 1ns/1ps

module regport_collisions;

  import zsp_pkg::*;

  // ========================================================================
  // Registers and events
  // ========================================================================
  localparam logic [7:0]  ID         = 8'h00;
  localparam logic [7:0]  IRQ_STATUS = 8'h02;
  localparam logic [7:0]  UNLISTED   = 8'h06;
  localparam logic [31:0] ID_VALUE   = 32'h5A535002;
  localparam int          LOST_BIT       = 0;
  localparam int          DUMP_BIT       = 8;
  localparam int          SYNC_ERROR_BIT = 18;
  localparam int          SATURATED_BIT  = 19;
  localparam logic [15:0] LOST_MAX       = 16'hFFFF;
  localparam int          MAX_ERRORS     = 40;
  localparam int          ACK_TIMEOUT    = 16;

  // Offsets of an event from the access edge. NONE places no event.
  localparam int BEFORE = -1;
  localparam int SAME   = 0;
  localparam int AFTER  = 1;
  localparam int NONE   = 99;

  typedef enum int {SATURATED, LOST, DUMP, SYNC_ERROR} source_t;

  function automatic logic [7:0] win_lost(int w);
    return 8'(8'h12 + 4 * w);
  endfunction

  // ========================================================================
  // Clock and the unit
  // ========================================================================
  // clk stands for clk_div4. Inputs change at the falling edge and outputs
  // are sampled there.
  localparam realtime HALF_PERIOD = 16.667;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  logic [7:0]             reg_addr         = '0;
  logic                   reg_write        = 1'b0;
  logic [31:0]            reg_wdata        = '0;
  logic                   reg_req          = 1'b0;
  logic [31:0]            reg_rdata;
  logic                   reg_ack;
  logic                   reg_irq;
  logic                   sync_error       = 1'b0;
  logic                   dump_valid       = 1'b0;
  logic [WINDOW_BITS-1:0] dump_window      = '0;
  logic                   saturated_valid  = 1'b0;
  logic [WINDOW_BITS-1:0] saturated_window = '0;
  logic                   lost_valid       = 1'b0;
  logic                   lost_ready;
  logic [WINDOW_BITS-1:0] lost_window      = '0;
  logic [10:0]            lost_count       = '0;

  logic [WINDOWS-1:0]    cfg_enable;
  logic [WINDOWS-1:0]    cfg_gen;
  logic [4*WINDOWS-1:0]  cfg_channel;
  logic [3*WINDOWS-1:0]  cfg_log2r;
  logic [32*WINDOWS-1:0] cfg_freq;
  logic [8*WINDOWS-1:0]  cfg_spectra;
  logic                  clear_max_burst;
  logic                  clear_max_transform;

  zsp_regport dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .reg_addr            (reg_addr),
    .reg_write           (reg_write),
    .reg_wdata           (reg_wdata),
    .reg_req             (reg_req),
    .reg_rdata           (reg_rdata),
    .reg_ack             (reg_ack),
    .reg_irq             (reg_irq),
    .win_running         ('0),
    .win_busy            ('0),
    .idle                (1'b1),
    .max_burst           ('0),
    .max_transform       ('0),
    .sync_error          (sync_error),
    .dump_valid          (dump_valid),
    .dump_window         (dump_window),
    .saturated_valid     (saturated_valid),
    .saturated_window    (saturated_window),
    .lost_valid          (lost_valid),
    .lost_ready          (lost_ready),
    .lost_window         (lost_window),
    .lost_count          (lost_count),
    .cfg_enable          (cfg_enable),
    .cfg_gen             (cfg_gen),
    .cfg_channel         (cfg_channel),
    .cfg_log2r           (cfg_log2r),
    .cfg_freq            (cfg_freq),
    .cfg_spectra         (cfg_spectra),
    .clear_max_burst     (clear_max_burst),
    .clear_max_transform (clear_max_transform)
  );

  // ========================================================================
  // Checks
  // ========================================================================
  int checks = 0;
  int errors = 0;

  task automatic error(string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR %0t regport: %s", $realtime, text);
  endtask

  task automatic expect_word(string what, logic [31:0] value, logic [31:0] expected);
    checks++;
    if (value !== expected) error($sformatf("%s: 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // ========================================================================
  // Cycles and event pulses
  // ========================================================================
  // edge_number counts rising edges of clk. A pulse placed at edge E is high
  // in the cycle that ends with E, so that edge is the one that takes it.
  int unsigned edge_number = 0;

  int unsigned    saturated_at;
  int             saturated_of;
  int unsigned    dump_at;
  int             dump_of;
  int unsigned    sync_error_at;
  int unsigned    lost_at;
  int             lost_of;
  int             lost_amount;

  logic [31:0] last_rdata;
  int unsigned rdata_loaded_at;
  int          rdata_loads;
  int unsigned ack_rose_at;
  bit          last_ack;

  task automatic clear_pulses();
    saturated_at  = 0;
    dump_at       = 0;
    sync_error_at = 0;
    lost_at       = 0;
  endtask

  task automatic place(source_t source, int w, int amount, int unsigned at);
    case (source)
      SATURATED:  begin saturated_at = at; saturated_of = w; end
      DUMP:       begin dump_at = at; dump_of = w; end
      SYNC_ERROR: sync_error_at = at;
      LOST:       begin lost_at = at; lost_of = w; lost_amount = amount; end
    endcase
  endtask

  task automatic step();
    int unsigned next = edge_number + 1;

    saturated_valid  = (next == saturated_at);
    saturated_window = saturated_valid ? WINDOW_BITS'(saturated_of) : '0;
    dump_valid       = (next == dump_at);
    dump_window      = dump_valid ? WINDOW_BITS'(dump_of) : '0;
    sync_error       = (next == sync_error_at);
    lost_valid       = (next == lost_at);
    lost_window      = lost_valid ? WINDOW_BITS'(lost_of) : '0;
    lost_count       = lost_valid ? 11'(lost_amount) : '0;

    #1;
    if (lost_valid) begin
      checks++;
      if (lost_ready !== 1'b1) error($sformatf("lost_ready is %b with lost_valid high before edge %0d", lost_ready, next));
    end

    @(posedge clk);
    edge_number = next;
    @(negedge clk);

    if (reg_rdata !== last_rdata) begin
      rdata_loaded_at = edge_number;
      rdata_loads++;
    end
    if (reg_ack === 1'b1 && !last_ack) ack_rose_at = edge_number;
    last_rdata = reg_rdata;
    last_ack   = (reg_ack === 1'b1);
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  // ========================================================================
  // Four-phase master
  // ========================================================================
  // Edges from the one on which reg_req is first sampled high to the access
  // edge. The first access after reset measures it on the load of reg_rdata.
  bit measured          = 1'b0;
  int request_to_access = 0;

  task automatic access(input logic [7:0] address, input bit write, input logic [31:0] data,
                        output logic [31:0] rdata, output int unsigned access_edge, input string what);
    int unsigned requested = edge_number + 1;
    int          offset;

    reg_addr        = address;
    reg_write       = write;
    reg_wdata       = data;
    reg_req         = 1'b1;
    rdata_loaded_at = 0;
    rdata_loads     = 0;
    ack_rose_at     = 0;

    while (ack_rose_at == 0) begin
      if (edge_number >= requested + ACK_TIMEOUT) begin
        error($sformatf("%s: no reg_ack %0d edges after reg_req", what, ACK_TIMEOUT));
        reg_req = 1'b0;
        access_edge = 0;
        rdata = 'x;
        return;
      end
      step();
    end

    // reg_ack rises one edge after the access edge
    access_edge = ack_rose_at - 1;
    offset      = access_edge - requested;
    checks++;
    if (!measured) begin
      if (rdata_loads == 0) error($sformatf("%s: reg_rdata did not load, so the access edge is unknown", what));
      measured          = 1'b1;
      request_to_access = offset;
      $display("access edge: %0d edges after the first edge that samples reg_req high, reg_ack %0d edge later",
               int'(rdata_loaded_at - requested), ack_rose_at - rdata_loaded_at);
    end else if (offset != request_to_access) begin
      error($sformatf("%s: access at edge %0d after reg_req, measured %0d", what, offset, request_to_access));
    end
    if (rdata_loads != 0) begin
      checks++;
      if (rdata_loads > 1 || rdata_loaded_at != access_edge)
        error($sformatf("%s: reg_rdata changed %0d times, last at edge %0d, reg_ack rose at edge %0d", what,
                        rdata_loads, rdata_loaded_at, ack_rose_at));
    end
    rdata = reg_rdata;

    reg_req = 1'b0;
    while (last_ack) begin
      if (edge_number - ack_rose_at > ACK_TIMEOUT) begin
        error($sformatf("%s: reg_ack still high %0d edges after reg_req fell", what, ACK_TIMEOUT));
        return;
      end
      step();
    end
    checks++;
    if (reg_rdata !== rdata) error($sformatf("%s: reg_rdata changed to 0x%08h before the next access", what, reg_rdata));
    reg_addr  = '0;
    reg_write = 1'b0;
    reg_wdata = '0;
    step();
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    int unsigned access_edge;
    access(address, 1'b0, '0, value, access_edge, what);
    expect_word(what, value, expected);
  endtask

  task automatic write_expect(logic [7:0] address, logic [31:0] data, logic [31:0] expected, string what);
    logic [31:0] value;
    int unsigned access_edge;
    access(address, 1'b1, data, value, access_edge, what);
    expect_word(what, value, expected);
  endtask

  // Pulse an event now and let it land
  task automatic pulse(source_t source, int w, int amount);
    place(source, w, amount, edge_number + 1);
    cycles(2);
    clear_pulses();
  endtask

  // A write whose access edge is predicted from the measured offset, with
  // one event placed relative to that edge. An ID read comes first, so that
  // reg_rdata visibly loads on the access edge.
  task automatic timed_write(logic [7:0] address, logic [31:0] data, source_t source, int w, int amount,
                             int offset, logic [31:0] returned, string what);
    logic [31:0] value;
    int unsigned access_edge;
    int unsigned planned;

    read_expect(ID, ID_VALUE, {what, ", ID before the write"});

    planned = edge_number + 1 + request_to_access;
    if (offset != NONE) place(source, w, amount, planned + offset);
    access(address, 1'b1, data, value, access_edge, what);
    clear_pulses();

    checks++;
    if (access_edge != planned) error($sformatf("%s: access at edge %0d, events placed for edge %0d", what, access_edge, planned));
    expect_word({what, ", returned by the write"}, value, returned);
    cycles(2);
  endtask

  // ========================================================================
  // Case names
  // ========================================================================
  function automatic string source_name(source_t source, int w);
    case (source)
      SATURATED:  return $sformatf("saturated %0d", w);
      LOST:       return $sformatf("lost %0d", w);
      DUMP:       return $sformatf("dump %0d", w);
      default:    return "sync_error";
    endcase
  endfunction

  function automatic string offset_name(int offset);
    case (offset)
      BEFORE:  return "event one cycle before the access";
      SAME:    return "event in the access cycle";
      AFTER:   return "event one cycle after the access";
      default: return "no event";
    endcase
  endfunction

  function automatic int source_bit(source_t source, int w);
    case (source)
      SATURATED: return SATURATED_BIT + w;
      LOST:      return LOST_BIT + w;
      DUMP:      return DUMP_BIT + w;
      default:   return SYNC_ERROR_BIT;
    endcase
  endfunction

  // ========================================================================
  // W1C of IRQ_STATUS against an event of the same bit
  // ========================================================================
  // The bit is set beforehand or not. Only an event in the access cycle
  // survives the clear in the value that the write returns, and an event
  // one cycle later sets the bit again.
  task automatic irq_case(source_t source, int w, bit set_before, int offset);
    logic [31:0] mask = 32'h1 << source_bit(source, w);
    string       state = "clear before";
    string       what;

    if (set_before) state = "set before";
    what = $sformatf("IRQ_STATUS %s (bit %0d), %s, %s", source_name(source, w), source_bit(source, w), state,
                     offset_name(offset));

    write_expect(IRQ_STATUS, '1, 32'h0, {what, ", clear of every bit"});
    if (set_before) pulse(source, w, 1);
    read_expect(IRQ_STATUS, set_before ? mask : 32'h0, {what, ", IRQ_STATUS before the W1C"});

    timed_write(IRQ_STATUS, mask, source, w, 1, offset, (offset == SAME) ? mask : 32'h0, {what, ", W1C"});
    read_expect(IRQ_STATUS, (offset == SAME || offset == AFTER) ? mask : 32'h0, {what, ", IRQ_STATUS after the W1C"});
  endtask

  // ========================================================================
  // WC of WIN_LOST against a loss
  // ========================================================================
  // Window w is cleared while a second window holds a count. The loss in the
  // access cycle must be all that WIN_LOST w holds, and a loss of the second
  // window in that cycle must add to its count as usual.
  task automatic lost_case(int w, int loss_of, int offset, bit saturated);
    int          other  = (w + 3) % WINDOWS;
    int          prior  = 16'h0155 + 16'h11 * w;
    int          kept   = 16'h0033 + w;
    int          amount = 16'h0040 + 5 * w;
    logic [31:0] returned;
    logic [31:0] expected_w;
    logic [31:0] expected_other;
    string       what;

    what = $sformatf("WIN_LOST %0d, loss of window %0d, %s", w, loss_of, offset_name(offset));
    if (saturated) what = $sformatf("WIN_LOST %0d saturated, loss of window %0d, %s", w, loss_of, offset_name(offset));

    write_expect(win_lost(w), 32'h0, 32'h0, {what, ", first clear"});
    write_expect(win_lost(other), 32'h0, 32'h0, {what, ", first clear of the other window"});
    if (saturated) begin
      repeat (64) pulse(LOST, w, 1024);
      prior = LOST_MAX;
    end else begin
      pulse(LOST, w, prior);
    end
    pulse(LOST, other, kept);
    read_expect(win_lost(w), prior, {what, ", WIN_LOST before the clear"});
    read_expect(win_lost(other), kept, {what, ", other window before the clear"});

    returned       = (loss_of == w && offset == SAME) ? amount : 0;
    expected_w     = (loss_of == w && (offset == SAME || offset == AFTER)) ? amount : 0;
    expected_other = kept + ((loss_of == other && offset != NONE) ? amount : 0);

    timed_write(win_lost(w), 32'hA5A50000 | w, LOST, loss_of, amount, offset, returned, {what, ", WC"});
    read_expect(win_lost(w), expected_w, {what, ", WIN_LOST after the clear"});
    read_expect(win_lost(other), expected_other, {what, ", other window after the clear"});
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================
  initial begin
    source_t     source;
    int          offsets[4] = '{NONE, BEFORE, SAME, AFTER};

    $timeformat(-9, 1, " ns", 0);
    clear_pulses();
    last_rdata = reg_rdata;

    // reset, then time the access edge
    cycles(4);
    rst_n = 1'b1;
    cycles(4);
    expect_word("reg_rdata after reset", reg_rdata, 32'h0);
    read_expect(ID, ID_VALUE, "ID, first access");
    read_expect(UNLISTED, 32'h0, "unlisted address");
    checks++;
    if (!measured) error("the access edge was not measured");

    // IRQ_STATUS bits of every window
    for (int s = SATURATED; s <= SYNC_ERROR; s++) begin
      source = source_t'(s);
      for (int w = 0; w < WINDOWS; w++) begin
        if (source == SYNC_ERROR && w > 0) break;
        for (int set_before = 0; set_before < 2; set_before++)
          foreach (offsets[i]) irq_case(source, w, set_before[0], offsets[i]);
      end
    end

    // WIN_LOST of every window
    for (int w = 0; w < WINDOWS; w++) begin
      foreach (offsets[i]) lost_case(w, w, offsets[i], 1'b0);
      lost_case(w, w, SAME, 1'b1);
      lost_case(w, (w + 3) % WINDOWS, SAME, 1'b0);
    end

    // verdict
    $display("regport_collisions: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("UNIT FAIL");
      $fatal(1, "regport_collisions failed");
    end
    $display("UNIT PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(10.0e6);
    $display("ERROR %0t regport: watchdog", $realtime);
    $display("UNIT FAIL");
    $fatal(1, "regport_collisions watchdog");
  end

endmodule
