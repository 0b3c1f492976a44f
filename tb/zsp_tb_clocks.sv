// ==========================================================================
// zsp_tb_clocks.sv  Root clock and idle checks around the testbench
// ==========================================================================

`timescale 1ns/1ps

// The sign-off simulates its benches on flat netlists, where these names do
// not exist, so this top stands outside design.json and wraps zsp_tb whole.
module zsp_tb_clocks;

  zsp_tb bench ();

  // ========================================================================
  // Observed nets
  // ========================================================================
  wire       clk_in        = bench.clk_in;
  wire       rst_n         = bench.rst_n;
  wire       scan_en       = bench.scan_en;
  wire       clk_in_root   = bench.dut.u_clkgen.clk_in_root;
  wire       clk_div2_root = bench.dut.u_clkgen.clk_div2_root;
  wire       clk_div4_root = bench.dut.u_clkgen.clk_div4_root;
  wire       idle          = bench.dut.u_clkgen.idle;
  // The activity is the wake condition of the idle control. It holds the
  // live windows, the busy readout, both figure clears and the three flags
  // that the register port takes from gated units on its own clock (dump
  // event, saturation event and sync error), which must fall before those
  // units stop.
  wire [7:0] window_live   = bench.dut.cfg_enable | bench.dut.busy_front | bench.dut.busy_back;
  wire       activity      = |window_live | bench.dut.readout_busy
                           | bench.dut.clear_max_burst | bench.dut.clear_max_transform
                           | bench.dut.dump_valid | bench.dut.saturated_valid | bench.dut.sync_error;

  localparam int SETTLE_EDGES  = 3;
  localparam int RELEASE_EDGES = 2;
  localparam int WAKE_EDGES    = 4;

  task automatic error(string text);
    bench.error({"clocks: ", text});
  endtask

  // ========================================================================
  // Edges
  // ========================================================================
  // Each clk_in edge is judged at the falling edge after it, when the root
  // pulses of that edge are in and the flops have settled.
  longint edge_index = 0;
  bit     reset_at_edge;
  bit     in_pulse   = 0;
  bit     div2_pulse = 0;
  bit     div4_pulse = 0;

  always @(posedge clk_in) begin
    edge_index++;
    reset_at_edge = !rst_n;
  end

  always @(posedge clk_in_root)   in_pulse   = 1;
  always @(posedge clk_div2_root) div2_pulse = 1;
  always @(posedge clk_div4_root) div4_pulse = 1;

  // ========================================================================
  // Rules at every edge
  // ========================================================================
  longint low_edges     = 0;
  longint high_edges    = 0;
  longint release_edge  = 0;
  bit     idle_before   = 1;
  bit     active_before = 0;
  bit     ack_before    = 0;
  bit     valid_before  = 0;
  longint valid_fell    = -1;
  longint active_fell   = -1;
  longint idle_from     = -1;
  longint idle_pulses   = 0;
  longint last_in_edge  = -1;
  longint last_div2     = -1;
  longint woke_at       = -1;
  longint first_in_edge = -1;
  longint first_div2    = -1;
  longint access_edge   = -1;
  bit     idle_differs  = 0;

  always @(negedge clk_in) begin
    if (reset_at_edge) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      if (high_edges == RELEASE_EDGES) release_edge = edge_index;
    end

    if (scan_en !== 1'b0) begin
      // shift mode is covered by the scan scripts

    // Every root gate passes every clk_in pulse while its domain is in
    // reset, up to the release on the second edge after rst_n rises.
    end else if ((reset_at_edge && low_edges >= SETTLE_EDGES) || (!reset_at_edge && high_edges <= RELEASE_EDGES)) begin
      if (!in_pulse) error($sformatf("edge %0d in reset: no clk_in_root pulse", edge_index));
      if (!div2_pulse) error($sformatf("edge %0d in reset: no clk_div2_root pulse", edge_index));
      if (!div4_pulse) error($sformatf("edge %0d in reset: no clk_div4_root pulse", edge_index));

    end else if (!reset_at_edge) begin
      // divider, always
      if (div4_pulse != ((edge_index - release_edge) % 4 == 0)) begin
        error($sformatf("edge %0d, %0d after release: clk_div4_root pulse %b", edge_index,
                        edge_index - release_edge, div4_pulse));
      end

      // datapath roots, only while active
      if (in_pulse != !idle_before) begin
        error($sformatf("edge %0d: clk_in_root pulse %b with idle %b before it", edge_index, in_pulse, idle_before));
      end
      if (div2_pulse != (!idle_before && (edge_index - release_edge) % 2 == 0)) begin
        error($sformatf("edge %0d, %0d after release: clk_div2_root pulse %b with idle %b before it", edge_index,
                        edge_index - release_edge, div2_pulse, idle_before));
      end

      // The idle control flop follows the activity one clk_in cycle later,
      // unless rst_n has cleared it since the edge. A stretch of mismatch is
      // reported once, at its start.
      if (rst_n && idle !== !active_before) begin
        if (!idle_differs) error($sformatf("edge %0d: idle %b after activity %b", edge_index, idle, active_before));
        idle_differs = 1;
      end else begin
        idle_differs = 0;
      end
    end

    // ----------------------------------------------------------------------
    // Figures of each idle stretch
    // ----------------------------------------------------------------------
    if (in_pulse) last_in_edge = edge_index;
    if (div2_pulse) last_div2 = edge_index;
    if (valid_before && bench.spec_valid !== 1'b1) valid_fell = edge_index;
    if (active_before && !activity) active_fell = edge_index;
    if (!reset_at_edge && high_edges > RELEASE_EDGES) begin
      if (idle && !idle_before) begin
        idle_from   = edge_index;
        idle_pulses = 0;
        if (active_before) begin
          $display("CLOCKS edge %0d: idle with activity high", edge_index);
        end else begin
          $display("CLOCKS edge %0d: idle, activity fell on edge %0d, spec_valid on edge %0d; last clk_in_root edge at +%0d, last clk_div2_root edge at +%0d",
                   edge_index, active_fell, valid_fell, last_in_edge - active_fell, last_div2 - active_fell);
        end
      end
      if (idle && div4_pulse) idle_pulses++;
      if (!idle && idle_before && idle_from >= 0) begin
        woke_at       = edge_index;
        first_in_edge = -1;
        first_div2    = -1;
        $display("CLOCKS edge %0d: awake after %0d idle edges with %0d clk_div4_root pulses", edge_index,
                 edge_index - idle_from, idle_pulses);
      end
    end
    if (woke_at >= 0 && in_pulse && first_in_edge < 0) first_in_edge = edge_index;
    if (woke_at >= 0 && div2_pulse && first_div2 < 0) first_div2 = edge_index;

    // The access is performed one clk_div4 period before reg_ack rises, so
    // a wake is judged at the first ack after it.
    if (!ack_before && bench.reg_ack === 1'b1 && woke_at >= 0) begin
      access_edge = edge_index - 4;
      $display("CLOCKS access on edge %0d: awake at +%0d, first clk_in_root edge at +%0d, first clk_div2_root edge at +%0d",
               access_edge, woke_at - access_edge, first_in_edge - access_edge, first_div2 - access_edge);
      if (first_in_edge < 0 || first_div2 < 0 || first_in_edge - access_edge > WAKE_EDGES
          || first_div2 - access_edge > WAKE_EDGES) begin
        error($sformatf("access on edge %0d: datapath roots not back within %0d edges", access_edge, WAKE_EDGES));
      end
      woke_at = -1;
    end

    if (reset_at_edge) begin
      idle_from = -1;
      woke_at   = -1;
    end
    idle_before   = idle;
    active_before = activity;
    ack_before    = bench.reg_ack;
    valid_before  = bench.spec_valid === 1'b1;
    in_pulse      = 0;
    div2_pulse    = 0;
    div4_pulse    = 0;
  end

  // ========================================================================
  // SRAM ports
  // ========================================================================
  // A read is issued with the write enable low, and a write never reads
  // (design specification, section 2).
  task automatic port_rule(string name, logic men, logic wen, logic ren);
    if (men === 1'b1 && wen === 1'b1 && ren === 1'b1) error($sformatf("%s read and written in one cycle", name));
  endtask

  always @(posedge bench.dut.staging.macro.A_CLK)
    port_rule("staging A", bench.dut.staging.macro.A_MEN, bench.dut.staging.macro.A_WEN, bench.dut.staging.macro.A_REN);
  always @(posedge bench.dut.staging.macro.B_CLK)
    port_rule("staging B", bench.dut.staging.macro.B_MEN, bench.dut.staging.macro.B_WEN, bench.dut.staging.macro.B_REN);
  always @(posedge bench.dut.state_cic.macro.A_CLK)
    port_rule("state_cic A", bench.dut.state_cic.macro.A_MEN, bench.dut.state_cic.macro.A_WEN, bench.dut.state_cic.macro.A_REN);
  always @(posedge bench.dut.state_cic.macro.B_CLK)
    port_rule("state_cic B", bench.dut.state_cic.macro.B_MEN, bench.dut.state_cic.macro.B_WEN, bench.dut.state_cic.macro.B_REN);
  always @(posedge bench.dut.state_fir.macro.A_CLK)
    port_rule("state_fir A", bench.dut.state_fir.macro.A_MEN, bench.dut.state_fir.macro.A_WEN, bench.dut.state_fir.macro.A_REN);
  always @(posedge bench.dut.state_fir.macro.B_CLK)
    port_rule("state_fir B", bench.dut.state_fir.macro.B_MEN, bench.dut.state_fir.macro.B_WEN, bench.dut.state_fir.macro.B_REN);
  always @(posedge bench.dut.fftbuf0.macro.A_CLK)
    port_rule("fftbuf0 A", bench.dut.fftbuf0.macro.A_MEN, bench.dut.fftbuf0.macro.A_WEN, bench.dut.fftbuf0.macro.A_REN);
  always @(posedge bench.dut.fftbuf0.macro.B_CLK)
    port_rule("fftbuf0 B", bench.dut.fftbuf0.macro.B_MEN, bench.dut.fftbuf0.macro.B_WEN, bench.dut.fftbuf0.macro.B_REN);
  always @(posedge bench.dut.fftbuf1.macro.A_CLK)
    port_rule("fftbuf1 A", bench.dut.fftbuf1.macro.A_MEN, bench.dut.fftbuf1.macro.A_WEN, bench.dut.fftbuf1.macro.A_REN);
  always @(posedge bench.dut.fftbuf1.macro.B_CLK)
    port_rule("fftbuf1 B", bench.dut.fftbuf1.macro.B_MEN, bench.dut.fftbuf1.macro.B_WEN, bench.dut.fftbuf1.macro.B_REN);
  always @(posedge bench.dut.frame0.macro.A_CLK)
    port_rule("frame0", bench.dut.frame0.macro.A_MEN, bench.dut.frame0.macro.A_WEN, bench.dut.frame0.macro.A_REN);
  always @(posedge bench.dut.frame1.macro.A_CLK)
    port_rule("frame1", bench.dut.frame1.macro.A_MEN, bench.dut.frame1.macro.A_WEN, bench.dut.frame1.macro.A_REN);
  always @(posedge bench.dut.acc0.macro.A_CLK)
    port_rule("acc0", bench.dut.acc0.macro.A_MEN, bench.dut.acc0.macro.A_WEN, bench.dut.acc0.macro.A_REN);
  always @(posedge bench.dut.acc1.macro.A_CLK)
    port_rule("acc1", bench.dut.acc1.macro.A_MEN, bench.dut.acc1.macro.A_WEN, bench.dut.acc1.macro.A_REN);

  // The comb and the FIR fetch the state of a window only to continue it,
  // so state_fir is read only at the words of a live window (front-end
  // datapath, sections 5.1 and 5.3).
  always @(posedge bench.dut.state_fir.macro.A_CLK) begin
    if (bench.dut.state_fir.macro.A_MEN === 1'b1 && bench.dut.state_fir.macro.A_REN === 1'b1
        && bench.dut.state_fir.macro.A_WEN === 1'b0 && !window_live[bench.dut.state_fir.macro.A_ADDR[7:5]]) begin
      error($sformatf("state_fir read at 0x%02h, window %0d neither enabled nor busy",
                      bench.dut.state_fir.macro.A_ADDR, bench.dut.state_fir.macro.A_ADDR[7:5]));
    end
  end

  // ========================================================================
  // CIC state
  // ========================================================================
  // A case file may give the state_cic words of its first session's window
  // after each half that the window runs, in the word map of the front-end
  // datapath (section 4.4). Each write-back must equal them. The high words
  // carry W - 32 = 2 bits and the decimation phase 6.
  localparam int STATE_WORDS = 14;
  localparam int CASE_BASE   = 16;

  int          state_writes [0:STATE_WORDS-1] = '{default: 0};
  int          state_index;
  logic [31:0] state_mask;
  logic [31:0] state_model;

  always @(posedge bench.dut.state_cic.macro.B_CLK) begin
    if (bench.dut.state_cic.macro.B_MEN === 1'b1 && bench.dut.state_cic.macro.B_WEN === 1'b1
        && bench.east.case_mem[3] != 0 && bench.dut.state_cic.macro.B_ADDR[7:5] == bench.east.case_mem[CASE_BASE][2:0]
        && bench.dut.state_cic.macro.B_ADDR[4:0] < STATE_WORDS) begin
      state_index = int'(bench.dut.state_cic.macro.B_ADDR[4:0]);
      state_mask  = state_index == 1 ? 32'h3F : (state_index >= 3 && state_index % 2 == 1) ? 32'h3 : '1;
      if (state_writes[state_index] >= int'(bench.east.case_mem[3])) begin
        error($sformatf("state_cic word %0d written after the %0d halves that the case gives", state_index,
                        bench.east.case_mem[3]));
      end else begin
        state_model = bench.east.case_mem[bench.east.case_mem[CASE_BASE + 15] + STATE_WORDS * state_writes[state_index]
                                          + state_index];
        if ((bench.dut.state_cic.macro.B_DIN & state_mask) !== (state_model & state_mask)) begin
          error($sformatf("state_cic word %0d after half %0d of the window: 0x%08h, model 0x%08h", state_index,
                          state_writes[state_index], bench.dut.state_cic.macro.B_DIN & state_mask,
                          state_model & state_mask));
        end
      end
      state_writes[state_index]++;
    end
  end

endmodule
