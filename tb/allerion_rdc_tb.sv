// ============================================================================
// allerion_rdc_tb.sv
// Self-checking top-level testbench of Allerion-RDC
// ============================================================================

`timescale 1ns/1ps

module allerion_rdc_tb;

  import rdc_tb_case_pkg::*;
  import rdc_tb_axi_pkg::*;

  // --------------------------------------------------------------------------
  // Fixed figures
  // --------------------------------------------------------------------------

  localparam int DECISION_LATENCY   = 25;
  localparam int ADAPTATION_LATENCY = 15;
  localparam int LOOK_AHEAD_PAIRS   = 2;
  localparam int CORE_RESET_CYCLES  = 8;
  localparam int REG_RESET_CYCLES   = 8;
  localparam int DRAIN_CYCLES       = 40;

  // Both latencies are checked against these. The plusargs
  // +decision_latency and +adaptation_latency set another value, only to
  // show that the checks fail.
  int decision_latency   = DECISION_LATENCY;
  int adaptation_latency = ADAPTATION_LATENCY;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        reg_clk       = 1'b0;
  logic        rst_n         = 1'b1;
  logic        reg_rst_n     = 1'b1;

  logic        smp_valid     = 1'b0;
  logic        smp_sos       = 1'b0;
  logic [35:0] smp_data      = '0;

  logic        hist_valid    = 1'b0;
  logic        hist_first    = 1'b0;
  logic [63:0] hist_data     = '0;
  logic        hist_ready;

  logic        dec_valid;
  logic        dec_sos;
  logic [1:0]  dec_bits;
  logic [7:0]  dec_rel;

  rdc_reg_bus_if reg_bus (
    .clk     (clk),
    .reg_clk (reg_clk)
  );

  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

  allerion_rdc dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .smp_valid     (smp_valid),
    .smp_sos       (smp_sos),
    .smp_data      (smp_data),
    .hist_valid    (hist_valid),
    .hist_first    (hist_first),
    .hist_data     (hist_data),
    .hist_ready    (hist_ready),
    .dec_valid     (dec_valid),
    .dec_sos       (dec_sos),
    .dec_bits      (dec_bits),
    .dec_rel       (dec_rel),
    .s_axi_awvalid (reg_bus.awvalid),
    .s_axi_awready (reg_bus.awready),
    .s_axi_awaddr  (reg_bus.awaddr),
    .s_axi_awprot  (reg_bus.awprot),
    .s_axi_wvalid  (reg_bus.wvalid),
    .s_axi_wready  (reg_bus.wready),
    .s_axi_wdata   (reg_bus.wdata),
    .s_axi_wstrb   (reg_bus.wstrb),
    .s_axi_bvalid  (reg_bus.bvalid),
    .s_axi_bready  (reg_bus.bready),
    .s_axi_bresp   (reg_bus.bresp),
    .s_axi_arvalid (reg_bus.arvalid),
    .s_axi_arready (reg_bus.arready),
    .s_axi_araddr  (reg_bus.araddr),
    .s_axi_arprot  (reg_bus.arprot),
    .s_axi_rvalid  (reg_bus.rvalid),
    .s_axi_rready  (reg_bus.rready),
    .s_axi_rdata   (reg_bus.rdata),
    .s_axi_rresp   (reg_bus.rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks, cycle count and watchdog
  // --------------------------------------------------------------------------

  // Every input changes DRIVE_DELAY after a falling edge of clk, and the
  // monitors read the outputs at that falling edge, so that neither side
  // races the rising edge in a zero-delay netlist.

  string   test_name       = "";
  int      cycle           = 0;
  int      watchdog_cycles = 400000;
  real     period_ns       = 0.889;
  realtime high_time       = 0.444;
  realtime low_time        = 0.445;

  initial begin
    int period_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time  = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time);
      clk     = 1'b1;
      reg_clk = !reg_clk;
      cycle++;
      reg_bus.cycle = cycle;
      if (cycle > watchdog_cycles) begin
        $display("ERROR watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
      #(high_time);
      clk = 1'b0;
    end
  end

  rdc_axi_master axi;

  function automatic void fail(string message);
    axi.fail(message);
  endfunction

  task automatic tick();
    @(negedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // --------------------------------------------------------------------------
  // Port monitor and decision checker
  // --------------------------------------------------------------------------

  rdc_case dec_case;
  bit      dec_armed        = 0;
  int      dec_exact_pairs  = -1;
  int      dec_index        = 0;
  int      dec_mismatches   = 0;
  int      dec_late         = 0;
  int      dec_latency_min  = 0;
  int      dec_latency_max  = 0;
  int      dec_first_cycle  = -1;
  int      dec_last_cycle   = -1;
  bit      match_la12       = 0;
  bit      match_la14       = 0;
  int      line_edge [];
  bit      hist_idle_check  = 0;
  int      dec_valid_seen   = 0;
  int      dec_sos_seen     = 0;

  // Outcome of each witness decision of an offset update
  localparam int WITNESS_EXPECTED = 0;
  localparam int WITNESS_EARLY    = -1;
  localparam int WITNESS_LATE     = 1;
  localparam int WITNESS_NEITHER  = 2;
  localparam int WITNESS_UNSEEN   = 3;

  int      witness_next      = 0;
  int      witness_outcome [];
  int      updates_checked   = 0;
  int      updates_failed    = 0;
  int      adapt_latency_max = -1;

  // Delivered bits against the written bits, where a case has them
  int      sector_errors [$];
  int      wrong_bits        = 0;
  int      right_bits        = 0;
  longint  wrong_rel_sum     = 0;
  longint  right_rel_sum     = 0;
  int      wrong_at_max      = 0;
  int      right_at_max      = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (cycle >= 1) monitor_step();
    end
  end

  function automatic string decision_text(decision_t value);
    return $sformatf("sos %0d bits %0d rel %02h", value.sos, value.bits, value.rel);
  endfunction

  // dec_rel[3:0] belongs to dec_bits[0] and dec_rel[7:4] to dec_bits[1]
  function automatic void count_written(decision_t got, logic [1:0] written, int sector);
    logic [3:0] rel;

    while (sector_errors.size() <= sector) sector_errors.push_back(0);
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      rel = bit_index == 0 ? got.rel[3:0] : got.rel[7:4];
      if (got.bits[bit_index] !== written[bit_index]) begin
        sector_errors[sector]++;
        wrong_bits++;
        wrong_rel_sum += rel;
        if (rel == 4'hF) wrong_at_max++;
      end else begin
        right_bits++;
        right_rel_sum += rel;
        if (rel == 4'hF) right_at_max++;
      end
    end
  endfunction

  function automatic void check_decision();
    decision_t got;
    decision_t expected;
    int        line;
    int        latency;
    int        sector;
    int        pair;

    got      = '{sos: dec_sos, bits: dec_bits, rel: dec_rel};
    expected = dec_case.decisions[dec_index];
    sector   = dec_index / SECTOR_PAIRS;
    pair     = dec_index % SECTOR_PAIRS;

    // Pairs from dec_exact_pairs on have no expected stream and are only
    // counted and timed.
    if (dec_exact_pairs >= 0 && dec_index >= dec_exact_pairs) begin
    end else if (got !== expected) begin
      dec_mismatches++;
      if (dec_mismatches <= 8)
        fail($sformatf("%s decision %0d (sector %0d pair %0d): expected %s, got %s", dec_case.name, dec_index,
                       sector, pair, decision_text(expected), decision_text(got)));
      else
        axi.errors++;
    end
    if (dec_case.has_la) begin
      if (got !== dec_case.decisions_la12[dec_index]) match_la12 = 0;
      if (got !== dec_case.decisions_la14[dec_index]) match_la14 = 0;
    end

    if (dec_index < dec_case.written.size()) count_written(got, dec_case.written[dec_index], sector);

    // Witnesses of offset updates, where the decision is compared
    while (witness_next < dec_case.updates.size() && dec_case.updates[witness_next].decision == dec_index) begin
      if (dec_exact_pairs >= 0 && dec_index >= dec_exact_pairs)
        witness_outcome[witness_next] = WITNESS_UNSEEN;
      else if (got === expected)
        witness_outcome[witness_next] = WITNESS_EXPECTED;
      else if (got === dec_case.updates[witness_next].value)
        witness_outcome[witness_next] = dec_case.updates[witness_next].late ? WITNESS_LATE : WITNESS_EARLY;
      else
        witness_outcome[witness_next] = WITNESS_NEITHER;
      witness_next++;
    end

    // Latency from the edge that captured the trailing-reader pair
    line    = dec_case.detected_line[dec_index];
    latency = cycle - line_edge[line];
    if (dec_index == 0 || latency < dec_latency_min) dec_latency_min = latency;
    if (dec_index == 0 || latency > dec_latency_max) dec_latency_max = latency;
    if (latency != decision_latency) begin
      dec_late++;
      if (dec_late <= 4)
        fail($sformatf("%s decision %0d (sector %0d pair %0d): latency %0d cycles, expected %0d", dec_case.name,
                       dec_index, sector, pair, latency, decision_latency));
      else
        axi.errors++;
    end
    if (dec_first_cycle < 0) dec_first_cycle = cycle;
    dec_last_cycle = cycle;
    dec_index++;
  endfunction

  function automatic void monitor_step();

    // Core reset seen at the last rising edge
    if (rst_n === 1'b0) begin
      if (dec_valid !== 1'b0) fail("dec_valid not low during the core reset");
      if (hist_ready !== 1'b0) fail("hist_ready not low during the core reset");
    end

    // Register reset seen at the last rising edge of reg_clk
    if (reg_rst_n === 1'b0 && reg_clk === 1'b1) begin
      if (reg_bus.awready !== 1'b0 || reg_bus.wready !== 1'b0 || reg_bus.arready !== 1'b0)
        fail("AXI ready raised during the register reset");
      if (reg_bus.bvalid !== 1'b0 || reg_bus.rvalid !== 1'b0)
        fail("AXI response raised during the register reset");
    end

    if (hist_idle_check && hist_ready !== 1'b0) fail("hist_ready high outside a read");

    // Decisions
    if (dec_valid === 1'b1) dec_valid_seen++;
    if (dec_sos === 1'b1) dec_sos_seen++;
    if (dec_valid === 1'b1) begin
      if (!dec_armed) begin
        fail("dec_valid high where no decision is expected");
      end else if (dec_index >= dec_case.detected_line.size()) begin
        fail($sformatf("%s: decision %0d beyond the %0d detected pairs", dec_case.name, dec_index,
                       dec_case.detected_line.size()));
      end else begin
        check_decision();
      end
    end else if (dec_valid !== 1'b0) begin
      fail("dec_valid unknown");
    end else if (dec_sos !== 1'b0 || dec_bits !== 2'b00 || dec_rel !== 8'h00) begin
      fail($sformatf("decision outputs not 0 while dec_valid is low (sos %b bits %b rel %h)", dec_sos, dec_bits,
                     dec_rel));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sample driver
  // --------------------------------------------------------------------------

  rdc_case smp_case;
  bit      smp_run        = 0;
  bit      smp_done       = 0;
  int      smp_index      = 0;

  // smp_sos added to the pair captured at one of these edges
  bit      smp_extra_sos [int];
  int      smp_extra_sent = 0;

  initial begin
    forever begin
      tick();
      if (smp_run && smp_index < smp_case.samples.size()) begin
        smp_valid            = smp_case.samples[smp_index].valid;
        smp_sos              = smp_case.samples[smp_index].sos;
        smp_data             = smp_case.samples[smp_index].data;
        line_edge[smp_index] = cycle + 1;
        if (smp_extra_sos.exists(cycle + 1) && smp_valid) begin
          smp_sos = 1'b1;
          smp_extra_sent++;
        end
        smp_index++;
      end else begin
        smp_valid = 1'b0;
        smp_sos   = 1'b0;
        smp_data  = '0;
        if (smp_run) smp_done = 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // History driver (buffer manager)
  // --------------------------------------------------------------------------

  // A presented word stays on the port until it is transferred. A new stream
  // is therefore queued behind the word that is still waiting.

  word_t hist_queue [$];
  word_t hist_new [$];
  int    hist_accept_edge [$];
  bit    hist_run        = 0;
  bit    hist_swap       = 0;
  bit    hist_pending    = 0;
  int    hist_index      = 0;
  int    hist_prefix     = 0;
  int    hist_hold_index = -1;
  int    hist_hold_line  = 0;
  int    hist_ready_edge = -1;

  initial begin
    forever begin
      tick();

      // Transfer at the last rising edge
      if (hist_pending) begin
        hist_accept_edge.push_back(cycle);
        hist_index++;
        hist_valid   = 1'b0;
        hist_pending = 0;
      end

      // New stream
      if (hist_swap) begin
        if (hist_valid) begin
          hist_queue  = {hist_queue[hist_index], hist_new};
          hist_prefix = 1;
        end else begin
          hist_queue  = hist_new;
          hist_prefix = 0;
        end
        hist_index = 0;
        hist_swap  = 0;
        hist_accept_edge.delete();
      end

      // Present the next word
      if (!hist_run) begin
        hist_valid = 1'b0;
      end else if (!hist_valid && hist_index < hist_queue.size()) begin
        if (hist_index != hist_hold_index || smp_index > hist_hold_line) begin
          hist_valid = 1'b1;
          hist_first = hist_queue[hist_index].first;
          hist_data  = hist_queue[hist_index].data;
        end
      end
      if (!hist_valid) begin
        hist_first = 1'b0;
        hist_data  = '0;
      end

      #(DRIVE_DELAY);
      hist_pending = hist_valid && hist_ready === 1'b1;
      if (hist_ready === 1'b1) hist_ready_edge = cycle + 1;
    end
  end

  // First gap in hist_ready once armed, as the first edge that samples it
  // low and the first edge that samples it high again
  bit ready_watch     = 0;
  int ready_gap_start = -1;
  int ready_gap_end   = -1;

  initial begin
    forever begin
      @(negedge clk);
      if (ready_watch) begin
        if (ready_gap_start < 0 && hist_ready !== 1'b1) ready_gap_start = cycle + 1;
        else if (ready_gap_start >= 0 && ready_gap_end < 0 && hist_ready === 1'b1) ready_gap_end = cycle + 1;
      end
    end
  end

  function automatic void watch_ready_gap(input string what);
    if (hist_ready !== 1'b1) fail($sformatf("%s: hist_ready low before the read ends", what));
    ready_gap_start = -1;
    ready_gap_end   = -1;
    ready_watch     = 1;
  endfunction

  // The next read starts on the edge after the drain and raises hist_ready on
  // the edge after its start, so its first word is taken on the third edge
  // after the drain.
  function automatic int first_word_edge(input int end_edge);
    return end_edge + DRAIN_CYCLES + 3;
  endfunction

  function automatic void check_ready_gap(input int end_edge, input bit restarted, input string what);
    ready_watch = 0;
    if (ready_gap_start < 0) begin
      fail($sformatf("%s: hist_ready never fell after the read end on edge %0d", what, end_edge));
      return;
    end
    if (ready_gap_end >= 0)
      $display("NOTE %s: read end on edge %0d, hist_ready edges relative to it: last %0d, first again %0d (expected %0d)",
               what, end_edge, ready_gap_start - 1 - end_edge, ready_gap_end - end_edge,
               first_word_edge(end_edge) - end_edge);
    else
      $display("NOTE %s: read end on edge %0d, hist_ready edges relative to it: last %0d, low since", what, end_edge,
               ready_gap_start - 1 - end_edge);
    if (ready_gap_start - 1 != end_edge)
      fail($sformatf("%s: last hist_ready edge %0d, expected the end edge %0d", what, ready_gap_start - 1, end_edge));
    if (restarted && ready_gap_end < 0)
      fail($sformatf("%s: hist_ready not high again after the read end on edge %0d, expected on edge %0d (end + %0d)",
                     what, end_edge, first_word_edge(end_edge), first_word_edge(end_edge) - end_edge));
    else if (restarted && ready_gap_end != first_word_edge(end_edge))
      fail($sformatf("%s: hist_ready high again on edge %0d (end + %0d), expected %0d (end + %0d)", what, ready_gap_end,
                     ready_gap_end - end_edge, first_word_edge(end_edge), first_word_edge(end_edge) - end_edge));
    if (!restarted && ready_gap_end >= 0)
      fail($sformatf("%s: hist_ready high again on edge %0d with ENABLE low", what, ready_gap_end));
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic assert_core_reset();
    rst_n     = 1'b0;
    dec_armed = 0;
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    reg_bus.reset_count++;
    axi.idle();
  endtask

  task automatic core_reset_pulse(int length);
    tick();
    assert_core_reset();
    ticks(length);
    rst_n = 1'b1;
  endtask

  // Both resets fell just after time 0
  task automatic power_up();
    ticks(CORE_RESET_CYCLES);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    ticks(4);
    hist_idle_check = 1;
    axi.wait_status(CORE_READY, 1, 8, "power-up");
  endtask

  // Decisions of pairs captured at least the decision latency before now
  task automatic check_partial(input string what);
    int expected;

    expected = 0;
    foreach (dec_case.detected_line[i]) begin
      if (dec_case.detected_line[i] >= smp_index) break;
      if (line_edge[dec_case.detected_line[i]] + decision_latency > cycle) break;
      expected++;
    end
    if (dec_index != expected)
      fail($sformatf("%s: %0d decisions before the reset, expected %0d", what, dec_index, expected));
    else
      $display("NOTE %s: %0d decisions before the reset, latency %0d to %0d cycles", what, dec_index, dec_latency_min,
               dec_latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Reads and streams
  // --------------------------------------------------------------------------

  function automatic rdc_case load_case(string name, bit need_la);
    rdc_case loaded;

    loaded = new(name);
    if (!loaded.load(need_la)) begin
      fail($sformatf("case %s: %s", name, loaded.problem));
      return null;
    end
    loaded.scan_sectors(1 << 20);
    if (loaded.detected_line.size() != loaded.decisions.size())
      fail($sformatf("case %s: the sample stream frames %0d pairs but decisions.txt has %0d", name,
                     loaded.detected_line.size(), loaded.decisions.size()));
    return loaded;
  endfunction

  function automatic logic [31:0] case_ctrl(rdc_case c);
    return c.meta_int("ctrl", 1);
  endfunction

  task automatic start_read(input logic [31:0] ctrl, input string what);
    hist_idle_check = 0;
    smp_run         = 0;
    axi.write_ok(CTRL, ctrl, what);
    axi.wait_status(READ_ACTIVE, 1, 16, what);
  endtask

  task automatic end_read(input string what);
    int expected;

    axi.write_ok(CTRL, 32'h0, what);
    axi.wait_status(READ_ACTIVE, 0, 400, what);
    if (dec_armed) begin
      expected = dec_case.detected_line.size();
      if (dec_index != expected)
        fail($sformatf("%s: READ_ACTIVE fell after %0d of %0d decisions", what, dec_index, expected));
    end
    hist_idle_check = 1;
    dec_armed       = 0;
    smp_run         = 0;
    hist_run        = 0;
  endtask

  task automatic arm_decisions(rdc_case c);
    dec_case        = c;
    dec_index       = 0;
    dec_mismatches  = 0;
    dec_late        = 0;
    dec_latency_min = 0;
    dec_latency_max = 0;
    dec_first_cycle = -1;
    dec_last_cycle  = -1;
    match_la12      = c.has_la;
    match_la14      = c.has_la;
    dec_exact_pairs = -1;
    witness_next    = 0;
    witness_outcome = new[c.updates.size()];
    foreach (witness_outcome[i]) witness_outcome[i] = WITNESS_UNSEEN;
    sector_errors.delete();
    wrong_bits      = 0;
    right_bits      = 0;
    wrong_rel_sum   = 0;
    right_rel_sum   = 0;
    wrong_at_max    = 0;
    right_at_max    = 0;
    dec_armed       = 1;
  endtask

  task automatic start_history(word_t stream [$]);
    hist_new  = stream;
    hist_swap = 1;
    hist_run  = 1;
    while (hist_swap) tick();
  endtask

  task automatic wait_history(input int target, input int max_cycles, input string what);
    int waited;

    waited = 0;
    while (hist_index < target) begin
      tick();
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%s: %0d of %0d history words accepted", what, hist_index, target));
        return;
      end
    end
  endtask

  task automatic start_samples(rdc_case c);
    line_edge = new[c.samples.size()];
    smp_case  = c;
    smp_index = 0;
    smp_done  = 0;
    smp_run   = 1;
  endtask

  // Waits until sample line has been driven
  task automatic wait_line(int line);
    while (smp_index <= line) tick();
  endtask

  // Fill 0 first, then the samples
  task automatic stream_case(rdc_case c, word_t stream [$], input int fill0_words);
    arm_decisions(c);
    start_history(stream);
    wait_history(hist_prefix + fill0_words, 4 * FILL_WORDS, {c.name, " fill 0"});
    start_samples(c);
  endtask

  // An update counts as checked where both of its witness decisions were
  // compared, which shows whether it was used from its effect pair, one pair
  // early or one pair late. Its first multiply happens when the pair
  // LOOK_AHEAD_PAIRS after the one using it enters the FIR input register,
  // and every pair takes the same number of cycles from the port to that
  // register, so the latency is counted between port capture edges.
  function automatic void check_updates(rdc_case c);
    int early [int];
    int late [int];
    int effect [int];
    int sectors;
    int adapting;
    int checked;
    int used;
    int latency;
    int latency_max;
    int exact;

    foreach (c.updates[i]) begin
      if (witness_outcome[i] == WITNESS_UNSEEN) continue;
      if (c.updates[i].late) late[c.updates[i].source] = witness_outcome[i];
      else early[c.updates[i].source] = witness_outcome[i];
      effect[c.updates[i].source] = c.updates[i].effect;
    end

    checked     = 0;
    exact       = 0;
    latency_max = -1;
    foreach (early[source]) begin
      if (!late.exists(source)) continue;
      checked++;
      if (early[source] == WITNESS_NEITHER || late[source] == WITNESS_NEITHER
          || (early[source] == WITNESS_EARLY && late[source] == WITNESS_LATE))
        used = -1;
      else if (early[source] == WITNESS_EARLY)
        used = effect[source] - 1;
      else if (late[source] == WITNESS_LATE)
        used = effect[source] + 1;
      else
        used = effect[source];
      if (used < 0) begin
        updates_failed++;
        if (updates_failed <= 4)
          fail($sformatf("%s offset update of sector %0d pair %0d: decisions fit neither pair %0d nor one pair off",
                         c.name, source / SECTOR_PAIRS, source % SECTOR_PAIRS, effect[source] % SECTOR_PAIRS));
        else
          axi.errors++;
        continue;
      end
      latency = line_edge[c.detected_line[used + LOOK_AHEAD_PAIRS]] - line_edge[c.detected_line[source]];
      if (latency > latency_max) latency_max = latency;
      if (latency == adaptation_latency) exact++;
      if (latency != adaptation_latency) begin
        updates_failed++;
        if (updates_failed <= 4)
          fail($sformatf("%s offset update of sector %0d pair %0d: used from pair %0d, latency %0d cycles, expected %0d",
                         c.name, source / SECTOR_PAIRS, source % SECTOR_PAIRS, used % SECTOR_PAIRS, latency,
                         adaptation_latency));
        else
          axi.errors++;
      end
    end
    updates_checked += checked;
    if (latency_max > adapt_latency_max) adapt_latency_max = latency_max;

    // Every read that adapts in a compared sector must show some update
    sectors = dec_exact_pairs >= 0 ? dec_exact_pairs / SECTOR_PAIRS : c.sos_line.size();
    if (sectors > c.sos_line.size()) sectors = c.sos_line.size();
    adapting = 0;
    for (int sector = 0; sector < sectors; sector++)
      if (c.adapts(sector)) adapting += SECTOR_PAIRS;
    if (adapting > 0) begin
      $display("NOTE %s: %0d of %0d offset updates checked at the decision port, %0d at %0d cycles, largest latency %0d",
               c.name, checked, adapting, exact, adaptation_latency, latency_max);
      if (checked == 0) fail($sformatf("%s: adaptation on, but no offset update was checked", c.name));
    end
  endfunction

  task automatic finish_stream(rdc_case c);
    int waited;

    while (!smp_done) tick();
    waited = 0;
    while (dec_index < c.detected_line.size() && waited < 4 * DECISION_LATENCY) begin
      tick();
      waited++;
    end
    ticks(2 * DECISION_LATENCY);
    if (dec_index != c.detected_line.size())
      fail($sformatf("%s: %0d decisions of %0d", c.name, dec_index, c.detected_line.size()));
    if (dec_mismatches == 0 && dec_late == 0 && dec_exact_pairs >= 0)
      $display("NOTE %s: %0d decisions, the first %0d bit-exact, latency %0d cycles", c.name, dec_index,
               dec_exact_pairs, dec_latency_max);
    else if (dec_mismatches == 0 && dec_late == 0)
      $display("NOTE %s: %0d decisions bit-exact, latency %0d cycles", c.name, dec_index, dec_latency_max);
    else
      $display("NOTE %s: %0d decisions, %0d mismatches, latency %0d to %0d cycles", c.name, dec_index,
               dec_mismatches, dec_latency_min, dec_latency_max);
    check_updates(c);
  endtask

  // Configure, read, compare and close one case
  task automatic run_case(rdc_case c, input bit late, input bit hist_error);
    axi.configure(c);
    start_read(case_ctrl(c), {c.name, " start"});
    axi.check_flags(0, 0, 0, {c.name, " flags at the start of the read"});
    stream_case(c, c.words, FILL_WORDS);
    finish_stream(c);
    axi.check_flags(late, c.sos_error, hist_error, {c.name, " flags at the end of the read"});
    end_read({c.name, " end"});
  endtask

  // A fill that waits for a slot starts after the last pair of the sector
  // that held the slot. The slot is free at most 32 cycles after that pair
  // was captured, so its first word can be transferred at the next edge, and
  // one more edge is allowed for a registered hist_ready.
  task automatic check_slot_release(rdc_case c);
    int starts [$];
    int last_pair;
    int wait_cycles;

    c.fill_starts(starts);
    for (int fill = 2; fill < starts.size(); fill++) begin
      if (hist_prefix != 0 || starts[fill] >= hist_accept_edge.size()) begin
        fail($sformatf("%s: fill %0d was not accepted", c.name, fill));
        continue;
      end
      last_pair   = c.detected_line[(fill - 1) * SECTOR_PAIRS - 1];
      wait_cycles = hist_accept_edge[starts[fill]] - line_edge[last_pair];
      $display("NOTE %s: fill %0d started %0d cycles after the last pair of sector %0d", c.name, fill, wait_cycles,
               fill - 2);
      if (wait_cycles < 1 || wait_cycles > 34)
        fail($sformatf("%s: fill %0d started %0d cycles after the last pair of sector %0d, expected 1 to 34", c.name,
                       fill, wait_cycles, fill - 2));
    end
  endtask

  function automatic void print_latency_figure();
    if (dec_index > 0) $display("FIGURE decision_latency_cycles %0d", dec_latency_max);
  endfunction

  // The first sector of a case alone, followed by trailing valid pairs
  function automatic rdc_case first_sector_case(string name, int trailing);
    rdc_case c;

    c = load_case(name, 0);
    if (c == null) return null;
    if (!c.keep_first_sector(trailing)) begin
      fail($sformatf("case %s: %s", name, c.problem));
      return null;
    end
    c.name = $sformatf("%s sector 0 with %0d pairs after it", name, trailing);
    return c;
  endfunction

  // --------------------------------------------------------------------------
  // Checks against the written bits
  // --------------------------------------------------------------------------

  // Mean reliability of wrong bits must lie this far below that of right bits
  localparam real RELIABILITY_MARGIN = 3.0;
  localparam int  MIN_WRONG_BITS     = 100;

  // Errors per sector allowed above the same read without adaptation (0.1 %)
  localparam int  ADAPT_EXTRA_ERRORS = 37;

  function automatic rdc_case load_written_case(string name);
    rdc_case c;

    c = load_case(name, 0);
    if (c == null) return null;
    if (!c.load_written()) begin
      fail($sformatf("case %s: %s", name, c.problem));
      return null;
    end
    return c;
  endfunction

  function automatic void check_reliability(rdc_case c);
    real wrong_mean;
    real right_mean;

    if (wrong_bits + right_bits != 2 * c.written.size()) begin
      fail($sformatf("%s: %0d bits judged, expected %0d", c.name, wrong_bits + right_bits, 2 * c.written.size()));
      return;
    end
    if (wrong_bits < MIN_WRONG_BITS) begin
      fail($sformatf("%s: %0d wrong bits, too few to judge the reliabilities (at least %0d)", c.name, wrong_bits,
                     MIN_WRONG_BITS));
      return;
    end
    wrong_mean = real'(wrong_rel_sum) / wrong_bits;
    right_mean = real'(right_rel_sum) / right_bits;
    $display("NOTE %s: %0d wrong bits, mean reliability %0.3f, %0d at 15", c.name, wrong_bits, wrong_mean,
             wrong_at_max);
    $display("NOTE %s: %0d right bits, mean reliability %0.3f, %0d at 15", c.name, right_bits, right_mean,
             right_at_max);
    if (right_mean - wrong_mean < RELIABILITY_MARGIN)
      fail($sformatf("%s: mean reliability of wrong bits %0.3f, of right bits %0.3f, expected at least %0.1f lower",
                     c.name, wrong_mean, right_mean, RELIABILITY_MARGIN));
    if (2 * wrong_at_max >= wrong_bits)
      fail($sformatf("%s: %0d of %0d wrong bits carry reliability 15, expected fewer than half", c.name,
                     wrong_at_max, wrong_bits));
  endfunction

  function automatic void check_sector_errors(rdc_case c);
    int    unadapted [$];
    string counts;

    if (wrong_bits + right_bits != 2 * c.written.size()) begin
      fail($sformatf("%s: %0d bits judged, expected %0d", c.name, wrong_bits + right_bits, 2 * c.written.size()));
      return;
    end
    c.meta_list("errors_unadapted", unadapted);
    if (unadapted.size() != c.sos_line.size() || sector_errors.size() > c.sos_line.size()) begin
      fail($sformatf("%s: errors_unadapted lists %0d sectors, the read has %0d", c.name, unadapted.size(),
                     c.sos_line.size()));
      return;
    end
    while (sector_errors.size() < c.sos_line.size()) sector_errors.push_back(0);
    counts = "";
    foreach (sector_errors[sector]) counts = {counts, $sformatf(" %0d", sector_errors[sector])};
    $display("NOTE %s: bit errors per sector at ADAPT_STEP %0d:%s", c.name, c.meta_int("adapt_step", -1), counts);
    foreach (sector_errors[sector])
      if (sector_errors[sector] > unadapted[sector] + ADAPT_EXTRA_ERRORS)
        fail($sformatf("%s: sector %0d has %0d bit errors, %0d without adaptation, at most %0d allowed", c.name,
                       sector, sector_errors[sector], unadapted[sector], unadapted[sector] + ADAPT_EXTRA_ERRORS));
  endfunction

  // --------------------------------------------------------------------------
  // Test: sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    rdc_case c;
    int      loop_delay;
    int      matching;
    int      cycles;
    real     bits_per_cycle;

    c = load_case("workload", 1);
    if (c == null) return;
    power_up();
    run_case(c, 0, 0);
    check_slot_release(c);

    cycles         = dec_last_cycle - dec_first_cycle + 1;
    bits_per_cycle = (2.0 * dec_index) / cycles;
    $display("FIGURE bits_per_cycle %0.6f", bits_per_cycle);
    print_latency_figure();

    // The three expected streams differ only in the offset loop delay L_A.
    // The adaptation latency counts from the cycle in which a pair enters the
    // FIR input register, two pairs of look-ahead before its first multiply,
    // so it is L_A + 2.
    matching   = 0;
    loop_delay = 0;
    if (dec_mismatches == 0) begin
      matching++;
      loop_delay = 13;
    end
    if (match_la12) begin
      matching++;
      loop_delay = 12;
    end
    if (match_la14) begin
      matching++;
      loop_delay = 14;
    end
    if (dec_index != c.decisions.size() || matching != 1) begin
      fail($sformatf("workload: the decisions match %0d of the streams for L_A 12, 13 and 14", matching));
    end else begin
      $display("NOTE workload: the decisions match the stream for L_A %0d, adaptation latency %0d cycles", loop_delay,
               loop_delay + LOOK_AHEAD_PAIRS);
      if (loop_delay + LOOK_AHEAD_PAIRS > adapt_latency_max) adapt_latency_max = loop_delay + LOOK_AHEAD_PAIRS;
      if (loop_delay + LOOK_AHEAD_PAIRS != adaptation_latency)
        fail($sformatf("workload: adaptation latency %0d cycles (L_A %0d), expected %0d", loop_delay + LOOK_AHEAD_PAIRS,
                       loop_delay, adaptation_latency));
    end

    // Reliabilities on the linear channel, with the offsets cleared
    core_reset_pulse(CORE_RESET_CYCLES);
    hist_idle_check = 1;
    c = load_written_case("softrel");
    if (c == null) return;
    if (case_ctrl(c) !== 32'h1) fail("workload: softrel must run with adaptation off");
    run_case(c, 0, 0);
    check_reliability(c);
    print_latency_figure();
  endtask

  // --------------------------------------------------------------------------
  // Test: reader delays
  // --------------------------------------------------------------------------

  task automatic test_delays();
    string   names [6] = '{"delays_a", "delays_b", "delays_c", "delays_d", "delays_e", "delays_f"};
    rdc_case c;
    int      latency_max;

    power_up();
    latency_max = 0;
    foreach (names[i]) begin
      c = load_case(names[i], 0);
      if (c == null) return;
      axi.configure(c);
      if (i == 0) begin
        axi.write_refused(DELAY0, 32'd1201, 4'hF, "DELAY0 above 1200");
        axi.read_expect(DELAY0, c.meta_int("delay0", 0), "DELAY0 after the refused write");
        axi.write_refused(DELAY1, 32'h7FF, 4'hF, "DELAY1 above 1200");
        axi.read_expect(DELAY1, c.meta_int("delay1", 0), "DELAY1 after the refused write");
      end
      $display("NOTE %s: DELAY0 %0d DELAY1 %0d", c.name, c.meta_int("delay0", -1), c.meta_int("delay1", -1));
      start_read(case_ctrl(c), {c.name, " start"});
      axi.check_flags(0, 0, 0, {c.name, " flags at the start of the read"});
      stream_case(c, c.words, FILL_WORDS);
      finish_stream(c);
      if (dec_latency_max > latency_max) latency_max = dec_latency_max;
      axi.check_flags(0, c.sos_error, 0, {c.name, " flags at the end of the read"});
      end_read({c.name, " end"});
    end
    $display("FIGURE decision_latency_cycles %0d", latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Test: limits of the stream
  // --------------------------------------------------------------------------

  task automatic test_limits();
    rdc_case c;

    c = load_case("limits", 0);
    if (c == null) return;
    power_up();
    run_case(c, 0, 0);
    print_latency_figure();
  endtask

  // --------------------------------------------------------------------------
  // Test: late history fill
  // --------------------------------------------------------------------------

  task automatic test_histlate();
    rdc_case c;
    int      starts [$];

    c = load_case("histlate", 0);
    if (c == null) return;
    c.fill_starts(starts);
    if (starts.size() < 2 || c.sos_line.size() < 2) begin
      fail("histlate: the case needs two fills and two sectors");
      return;
    end
    power_up();
    axi.configure(c);
    start_read(case_ctrl(c), "histlate start");

    // Fill 1 waits until sector 1 has started
    hist_hold_index = starts[1];
    hist_hold_line  = c.sos_line[1];
    stream_case(c, c.words, FILL_WORDS);
    wait_line(c.sos_line[0] + 1000);
    axi.check_flags(0, 0, 0, "histlate flags in sector 0");
    if (hist_index > starts[1]) fail("histlate: fill 1 went out before its hold ended");
    wait_line(c.sos_line[1] + 200);
    axi.check_flags(1, 0, 0, "histlate flags after sector 1 started");
    finish_stream(c);
    hist_hold_index = -1;
    axi.check_flags(1, c.sos_error, 0, "histlate flags at the end of the read");
    end_read("histlate end");
    print_latency_figure();

    // Skipped fill. The next hist_first after the sector ends starts the
    // fill of the next sector.
    c = load_case("histskip", 0);
    if (c == null) return;
    test_histskip(c);

    // Late fill into a slot that has served a sector before
    c = load_case("workload", 0);
    if (c == null) return;
    test_late_refill(c);

    // Late sector between adapting sectors
    c = load_case("latehold", 0);
    if (c == null) return;
    test_latehold(c);
  endtask

  // The fill of sector skip_fill never arrives. The next fill is held until
  // SKIP_HOLD_PAIRS after the last pair of that sector, beyond the 32 cycles
  // in which its slot is freed.
  localparam int SKIP_HOLD_PAIRS = 64;

  task automatic test_histskip(rdc_case c);
    int starts [$];
    int skip;
    int last_line;

    skip = c.meta_int("skip_fill", -1);
    c.fill_starts(starts);
    if (skip < 1 || c.sos_line.size() != skip + 2 || starts.size() != skip + 1) begin
      fail($sformatf("histskip: skip_fill %0d with %0d sectors and %0d fills", skip, c.sos_line.size(),
                     starts.size()));
      return;
    end
    last_line = c.detected_line[(skip + 1) * SECTOR_PAIRS - 1];
    axi.configure(c);
    start_read(case_ctrl(c), "histskip start");
    axi.check_flags(0, 0, 0, "histskip flags at the start of the read");
    hist_hold_index = starts[skip];
    hist_hold_line  = last_line + SKIP_HOLD_PAIRS;
    stream_case(c, c.words, FILL_WORDS);
    if (hist_prefix != 0) fail("histskip: a word of the previous read was still waiting");

    wait_line(c.sos_line[skip - 1] + 1000);
    axi.check_flags(0, 0, 0, "histskip flags before the sector without a fill");
    wait_line(c.sos_line[skip] + 200);
    axi.check_flags(1, 0, 0, "histskip flags in the sector without a fill");
    wait_line(last_line + SKIP_HOLD_PAIRS / 2);
    if (hist_index != starts[skip])
      fail($sformatf("histskip: %0d words accepted before the end of sector %0d, expected %0d", hist_index, skip,
                     starts[skip]));

    // The next fill must be complete before its smp_sos
    wait_history(starts[skip] + FILL_WORDS, 2 * FILL_WORDS, "histskip next fill");
    if (smp_index > c.sos_line[skip + 1])
      fail($sformatf("histskip: fill for sector %0d complete only after its smp_sos", skip + 1));
    $display("NOTE histskip: fill for sector %0d accepted %0d pairs before its smp_sos", skip + 1,
             c.sos_line[skip + 1] - smp_index);
    finish_stream(c);
    hist_hold_index = -1;
    axi.check_flags(1, c.sos_error, 0, "histskip flags at the end of the read");
    end_read("histskip end");
    print_latency_figure();
  endtask

  // Fill 2 goes to slot 0 after sector 0 has released it and is held until
  // sector 2 has started, so sector 2 must find its fill incomplete although
  // slot 0 still holds the complete fill 0. There is no expected stream with
  // neighbor bits 0, so the decisions from sector 2 on are only counted and
  // timed.
  localparam int REFILL_HOLD_PAIRS = 100;

  task automatic test_late_refill(rdc_case c);
    int starts [$];

    c.fill_starts(starts);
    if (starts.size() < 3 || c.sos_line.size() < 3) begin
      fail($sformatf("late refill: case %s has %0d fills and %0d sectors, needs 3", c.name, starts.size(),
                     c.sos_line.size()));
      return;
    end
    c.name = {c.name, " with fill 2 late"};
    axi.configure(c);
    start_read(case_ctrl(c), {c.name, " start"});
    axi.check_flags(0, 0, 0, {c.name, " flags at the start of the read"});
    hist_hold_index = starts[2];
    hist_hold_line  = c.sos_line[2] + REFILL_HOLD_PAIRS;
    stream_case(c, c.words, FILL_WORDS);
    if (hist_prefix != 0) fail("late refill: a word of the previous read was still waiting");
    dec_exact_pairs = 2 * SECTOR_PAIRS;

    wait_line(c.sos_line[1] + 200);
    axi.check_flags(0, 0, 0, {c.name, " flags in sector 1"});
    wait_line(c.sos_line[2]);
    if (hist_index != starts[2])
      fail($sformatf("late refill: %0d words accepted at the smp_sos of sector 2, expected %0d", hist_index,
                     starts[2]));
    wait_line(hist_hold_line + 100);
    axi.check_flags(1, 0, 0, {c.name, " flags after sector 2 started"});

    // The late fill completes inside sector 2, which is not an error
    finish_stream(c);
    hist_hold_index = -1;
    if (hist_index != c.words.size())
      fail($sformatf("late refill: %0d of %0d history words accepted", hist_index, c.words.size()));
    axi.check_flags(1, c.sos_error, 0, {c.name, " flags at the end of the read"});
    end_read({c.name, " end"});
    print_latency_figure();
  endtask

  // --------------------------------------------------------------------------
  // Late sector between adapting sectors
  // --------------------------------------------------------------------------

  // The fill of sector late_fill is held until LATE_HOLD_PAIRS into that
  // sector. Every sector is compared, so the offsets must hold through the
  // late sector while the sectors around it adapt. The core is reset first
  // because the case starts from offsets 0.
  localparam int LATE_HOLD_PAIRS = 100;

  task automatic test_latehold(rdc_case c);
    int          starts [$];
    int          late;
    logic [31:0] ctrl;

    late = c.meta_int("late_fill", -1);
    ctrl = case_ctrl(c);
    c.fill_starts(starts);
    if (late < 1 || late + 2 > c.sos_line.size() || starts.size() != c.sos_line.size() || ctrl[1] !== 1'b1) begin
      fail($sformatf("latehold: late_fill %0d with %0d sectors, %0d fills, CTRL %h", late, c.sos_line.size(),
                     starts.size(), ctrl));
      return;
    end

    core_reset_pulse(CORE_RESET_CYCLES);
    hist_idle_check = 1;
    axi.wait_status(CORE_READY, 1, 8, "latehold core reset");
    axi.configure(c);
    start_read(ctrl, "latehold start");
    axi.check_flags(0, 0, 0, "latehold flags at the start of the read");
    hist_hold_index = starts[late];
    hist_hold_line  = c.sos_line[late] + LATE_HOLD_PAIRS;
    stream_case(c, c.words, FILL_WORDS);
    if (hist_prefix != 0) fail("latehold: a word of the previous read was still waiting");

    wait_line(c.sos_line[late - 1] + 200);
    axi.check_flags(0, 0, 0, $sformatf("latehold flags in sector %0d", late - 1));
    wait_line(c.sos_line[late]);
    if (hist_index != starts[late])
      fail($sformatf("latehold: %0d words accepted at the smp_sos of sector %0d, expected %0d", hist_index, late,
                     starts[late]));
    wait_line(hist_hold_line + 100);
    axi.check_flags(1, 0, 0, $sformatf("latehold flags after sector %0d started", late));

    // The sector after the late one must find its own fill complete
    wait_history(starts[late + 1] + FILL_WORDS, 4 * FILL_WORDS, "latehold next fill");
    if (smp_index > c.sos_line[late + 1])
      fail($sformatf("latehold: fill %0d complete only after its smp_sos", late + 1));
    $display("NOTE latehold: fill %0d accepted %0d pairs before its smp_sos", late + 1,
             c.sos_line[late + 1] - smp_index);
    finish_stream(c);
    hist_hold_index = -1;
    if (hist_index != c.words.size())
      fail($sformatf("latehold: %0d of %0d history words accepted", hist_index, c.words.size()));
    axi.check_flags(1, c.sos_error, 0, "latehold flags at the end of the read");
    end_read("latehold end");
    print_latency_figure();
  endtask

  // --------------------------------------------------------------------------
  // Test: register map
  // --------------------------------------------------------------------------

  task automatic test_regs();
    logic [15:0] address [$];
    logic [31:0] mask [$];
    logic [31:0] value;
    axi_result_t result;
    logic [15:0] unmapped [12] = '{16'h0020, 16'h001C, 16'h00FC, 16'h0140, 16'h01FC, 16'h0280, 16'h0FFC,
                                   16'h100C, 16'h1018, 16'h2000, 16'h8000, 16'hFFFC};
    logic [63:0] word;

    power_up();

    // Registers with their defined bits
    address = '{CONFIG, GAIN, COEF_WDATA_LO, COEF_ADDR};
    mask    = '{32'h0000_033F, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h0000_13FF};
    for (int i = 0; i < 8; i++) begin
      address.push_back(MEAN0 + 16'(4 * i));
      mask.push_back(32'hFFFF_FFFF);
      address.push_back(PRED0 + 16'(4 * i));
      mask.push_back(32'h3F3F_3F3F);
    end
    for (int i = 0; i < 32; i++) begin
      address.push_back(PROFILE0 + 16'(4 * i));
      mask.push_back(32'hFFFF_FFFF);
    end

    // Reset values
    axi.read_expect(CTRL, 32'h0, "CTRL reset value");
    axi.read_expect(STATUS, 32'h1, "STATUS reset value");
    axi.read_expect(ID, ID_VALUE, "ID");
    axi.read_expect(DELAY0, 32'h0, "DELAY0 reset value");
    axi.read_expect(DELAY1, 32'h0, "DELAY1 reset value");
    axi.read_expect(COEF_WDATA_HI, 32'h0, "COEF_WDATA_HI reset value");
    axi.read_expect(COEF_RDATA_HI, 32'h0, "COEF_RDATA_HI reset value");
    foreach (address[i]) axi.read_expect(address[i], address[i] == GAIN ? GAIN_RESET : 32'h0, "reset value");

    // Ready timing of a plain write and a plain read
    axi.transfer(1, CONFIG, 32'h0000_0005, 4'hF, 0, 0, 16'h0, result);
    if (result.address_at != 1 || result.data_at != 1 || result.write_response != RESP_OKAY)
      fail($sformatf("write: awready at %0d, wready at %0d, %s; expected 1, 1, OKAY", result.address_at,
                     result.data_at, axi.response_name(result.write_response)));
    axi.transfer(0, 16'h0, 32'h0, 4'h0, 0, 1, CONFIG, result);
    if (result.read_address_at != 1 || result.read_response != RESP_OKAY || result.read_data !== 32'h5)
      fail($sformatf("read: arready at %0d, %s %h; expected 1, OKAY 5", result.read_address_at,
                     axi.response_name(result.read_response), result.read_data));

    // No ready until address and data are both valid
    axi.transfer(1, CONFIG, 32'h0000_0006, 4'hF, 3, 0, 16'h0, result);
    if (result.address_at != 4 || result.data_at != 4 || result.write_response != RESP_OKAY)
      fail($sformatf("write with late data: awready at %0d, wready at %0d, %s; expected 4, 4, OKAY",
                     result.address_at, result.data_at, axi.response_name(result.write_response)));
    axi.read_expect(CONFIG, 32'h6, "CONFIG after the write with late data");

    // Read-back of every register, three passes
    for (int pass = 0; pass < 3; pass++) begin
      foreach (address[i]) begin
        case (pass)
          0:       value = pattern32(i);
          1:       value = 32'hFFFF_FFFF;
          default: value = pattern32(i + 100);
        endcase
        if (address[i] == COEF_ADDR) value[9:8] = 2'(i % 3);
        axi.write_ok(address[i], value, "read-back");
      end
      axi.write_ok(DELAY0, pass == 0 ? 32'd1200 : pass == 1 ? 32'd0 : 32'd601, "DELAY0");
      axi.write_ok(DELAY1, pass == 0 ? 32'd677 : pass == 1 ? 32'd1199 : 32'd32, "DELAY1");
      axi.write_ok(CTRL, pass == 1 ? 32'hFFFF_FFFE : 32'h0, "CTRL without ENABLE");
      foreach (address[i]) begin
        case (pass)
          0:       value = pattern32(i);
          1:       value = 32'hFFFF_FFFF;
          default: value = pattern32(i + 100);
        endcase
        if (address[i] == COEF_ADDR) value[9:8] = 2'(i % 3);
        axi.read_expect(address[i], value & mask[i], "read-back");
      end
      axi.read_expect(DELAY0, pass == 0 ? 32'd1200 : pass == 1 ? 32'd0 : 32'd601, "DELAY0 read-back");
      axi.read_expect(DELAY1, pass == 0 ? 32'd677 : pass == 1 ? 32'd1199 : 32'd32, "DELAY1 read-back");
      axi.read_expect(CTRL, pass == 1 ? 32'h2 : 32'h0, "CTRL read-back");
    end
    axi.write_ok(CTRL, 32'h0, "CTRL");

    // Delay limit
    axi.write_ok(DELAY0, 32'd1200, "DELAY0 at 1200");
    axi.write_refused(DELAY0, 32'd1201, 4'hF, "DELAY0 at 1201");
    axi.write_refused(DELAY1, 32'd1201, 4'hF, "DELAY1 at 1201");
    axi.write_refused(DELAY0, 32'h7FF, 4'hF, "DELAY0 at 2047");
    axi.read_expect(DELAY0, 32'd1200, "DELAY0 after refused writes");
    axi.read_expect(DELAY1, 32'd32, "DELAY1 after refused writes");

    // Partial strobes change nothing
    axi.write_ok(CONFIG, 32'h0000_0123, "CONFIG");
    axi.write_refused(CONFIG, 32'h0000_0000, 4'h1, "CONFIG with wstrb 1");
    axi.write_refused(CONFIG, 32'h0000_0000, 4'hE, "CONFIG with wstrb E");
    axi.write_refused(CONFIG, 32'h0000_0000, 4'h0, "CONFIG with wstrb 0");
    axi.write_refused(CTRL, 32'h0000_0001, 4'h1, "CTRL with wstrb 1");
    axi.read_expect(CONFIG, 32'h0000_0123, "CONFIG after partial strobes");
    axi.read_expect(CTRL, 32'h0, "CTRL after a partial strobe");
    axi.read_expect(STATUS, 32'h1, "STATUS after a partial strobe on CTRL");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi.write_refused(unmapped[i], 32'hFFFF_FFFF, 4'hF, "unmapped address");
      axi.read_refused(unmapped[i], "unmapped address");
    end

    // Write served ahead of a simultaneous read
    axi.transfer(1, CONFIG, 32'h0000_0219, 4'hF, 0, 1, CONFIG, result);
    if (result.write_response != RESP_OKAY || result.read_response != RESP_OKAY || result.read_data !== 32'h219)
      fail($sformatf("simultaneous write and read of CONFIG: %s, %s %h; expected OKAY, OKAY 219",
                     axi.response_name(result.write_response), axi.response_name(result.read_response), result.read_data));
    if (result.response_at > result.read_data_at)
      fail($sformatf("simultaneous write and read: write response at %0d after read data at %0d",
                     result.response_at, result.read_data_at));

    // Coefficient words with the channel disabled
    for (int i = 0; i < 12; i++) begin
      word = pattern64(1000 + i);
      axi.coef_write_ok(coef_address(i % 2, i % 3, i == 0 ? 0 : i == 11 ? 255 : 23 * i), word, "coefficient load");
    end
    for (int i = 0; i < 12; i++) begin
      logic [15:0] where;

      where = coef_address(i % 2, i % 3, i == 0 ? 0 : i == 11 ? 255 : 23 * i);
      axi.coef_expect(where, axi.coef_model[where], "coefficient read-back");
    end
    word = pattern64(1011);
    axi.read_expect(COEF_WDATA_HI, word[63:32], "COEF_WDATA_HI read-back");
    axi.write_ok(COEF_ADDR, {16'h0, coef_address(1, 2, 46)}, "COEF_ADDR");
    axi.read_expect(COEF_RDATA_HI, axi.coef_model[coef_address(1, 2, 255)][63:32], "COEF_RDATA_HI holds the last fetch");

    // Reader field 3
    axi.write_ok(COEF_ADDR, {16'h0, coef_address(0, 3, 23)}, "COEF_ADDR reader 3");
    axi.write_ok(COEF_WDATA_LO, 32'hDEAD_BEEF, "COEF_WDATA_LO");
    axi.write_refused(COEF_WDATA_HI, 32'hFEED_F00D, 4'hF, "COEF_WDATA_HI with reader 3");
    axi.read_refused(COEF_RDATA_LO, "COEF_RDATA_LO with reader 3");
    axi.coef_expect(coef_address(0, 0, 0), axi.coef_model[coef_address(0, 0, 0)], "word after the reader-3 write");
    axi.coef_expect(coef_address(1, 1, 23), axi.coef_model[coef_address(1, 1, 23)], "word after the reader-3 write");

    // Idle registers and coefficients while the channel is enabled
    axi.write_ok(COEF_ADDR, {16'h0, coef_address(1, 1, 23)}, "COEF_ADDR");
    hist_idle_check = 0;
    axi.write_ok(CTRL, 32'h1, "CTRL enable");
    axi.write_refused(CONFIG, 32'h0000_0001, 4'hF, "CONFIG while enabled");
    axi.wait_status(READ_ACTIVE, 1, 16, "read start");
    if (hist_ready !== 1'b1) fail("hist_ready low at the start of a read with both slots free");
    axi.write_refused(CONFIG, 32'h0000_0001, 4'hF, "CONFIG during a read");
    axi.write_refused(DELAY0, 32'h0000_0001, 4'hF, "DELAY0 during a read");
    axi.write_refused(DELAY1, 32'h0000_0001, 4'hF, "DELAY1 during a read");
    axi.write_refused(GAIN, 32'h0000_0001, 4'hF, "GAIN during a read");
    axi.write_refused(MEAN0 + 12, 32'h0000_0001, 4'hF, "MEAN3 during a read");
    axi.write_refused(PRED0 + 28, 32'h0000_0001, 4'hF, "PRED7 during a read");
    axi.write_refused(PROFILE0 + 124, 32'h0000_0001, 4'hF, "PROFILE31 during a read");
    axi.write_ok(COEF_WDATA_LO, 32'h0BAD_0BAD, "COEF_WDATA_LO during a read");
    axi.write_refused(COEF_WDATA_HI, 32'h0BAD_0BAD, 4'hF, "coefficient write during a read");
    axi.read_refused(COEF_RDATA_LO, "coefficient read during a read");
    axi.read_expect(CTRL, 32'h1, "CTRL during a read");
    axi.read_expect(CONFIG, 32'h0000_0219, "CONFIG after refused writes");
    axi.read_expect(DELAY0, 32'd1200, "DELAY0 after refused writes");
    axi.read_expect(GAIN, pattern32(100 + 1) & 32'h00FF_FFFF, "GAIN after refused writes");
    axi.write_ok(CTRL, 32'h0, "CTRL disable");
    axi.wait_status(READ_ACTIVE, 0, 100, "read end");
    hist_idle_check = 1;
    axi.read_expect(STATUS, 32'h1, "STATUS after an empty read");
    axi.coef_expect(coef_address(1, 1, 23), axi.coef_model[coef_address(1, 1, 23)], "word after refused access");
    axi.write_ok(CONFIG, 32'h0000_0001, "CONFIG after the read");
    axi.read_expect(CONFIG, 32'h0000_0001, "CONFIG after the read");
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset alone
  // --------------------------------------------------------------------------

  task automatic test_core_reset();
    rdc_case     c;
    word_t       stream [$];
    word_t       extra;
    logic [31:0] ctrl;
    logic [31:0] data;
    logic [15:0] probe;
    int          fill1_start;
    int          starts [$];

    c = load_case("frozen", 0);
    if (c == null) return;
    ctrl = case_ctrl(c);
    power_up();
    axi.configure(c);
    if (axi.coef_model.size() == 0) begin
      fail("core_reset: the frozen case loads no coefficient word");
      return;
    end
    probe = 16'h0;
    foreach (axi.coef_model[key]) begin
      probe = key;
      break;
    end

    // Read 1, reset in sector 0 while fill 1 is loading
    c.fill_starts(starts);
    if (starts.size() < 2 || c.sos_line.size() < 2) begin
      fail("core_reset: the frozen case needs two fills and two sectors");
      return;
    end
    fill1_start = starts[1];
    start_read(ctrl, "core_reset read 1");
    hist_hold_index = fill1_start;
    hist_hold_line  = c.sos_line[0] + 100;
    stream_case(c, c.words, FILL_WORDS);
    wait_line(c.sos_line[0] + 100);
    wait_history(fill1_start + 300, 4 * FILL_WORDS, "core_reset fill 1");
    hist_hold_index = -1;
    if (hist_index <= fill1_start || hist_index >= fill1_start + FILL_WORDS)
      fail($sformatf("core_reset: fill 1 not in progress at the reset (word %0d)", hist_index));
    check_partial("core_reset read 1");
    assert_core_reset();

    // Register port during the reset
    axi.read_expect(ID, ID_VALUE, "ID during the core reset");
    axi.read_expect(CTRL, ctrl, "CTRL during the core reset");
    axi.read_ok(STATUS, data, "STATUS during the core reset");
    if (data[CORE_READY] !== 1'b0 || data[READ_ACTIVE] !== 1'b0)
      fail($sformatf("STATUS %h during the core reset, expected CORE_READY 0 and READ_ACTIVE 0", data));
    axi.write_ok(COEF_ADDR, {16'h0, probe}, "COEF_ADDR during the core reset");
    axi.read_expect(COEF_ADDR, {16'h0, probe}, "COEF_ADDR during the core reset");
    axi.write_refused(COEF_WDATA_HI, 32'h1234_5678, 4'hF, "coefficient write during the core reset");
    axi.read_refused(COEF_RDATA_LO, "coefficient read during the core reset");
    rst_n = 1'b1;

    // First cycle after the reset, then the core must stay idle
    axi.write_ok(COEF_ADDR, {16'h0, probe}, "COEF_ADDR in the first cycle after the core reset");
    hist_idle_check = 1;
    repeat (6) begin
      axi.read_ok(STATUS, data, "STATUS after the core reset");
      if (data[READ_ACTIVE] !== 1'b0 || data[CORE_READY] !== 1'b1)
        fail($sformatf("STATUS %h after the core reset with ENABLE still high", data));
    end
    if (hist_valid !== 1'b1 || hist_first !== 1'b0) fail("core_reset: the held history word is missing");

    // Read 2 with the held word stray, fills 0 and 1 and a later fill waiting
    axi.write_ok(CTRL, 32'h0, "CTRL low after the core reset");
    axi.coef_expect(probe, axi.coef_model[probe], "coefficient word after the core reset");
    extra  = '{first: 1'b1, data: pattern64(77)};
    stream = c.words;
    stream.push_back(extra);
    arm_decisions(c);
    start_history(stream);
    if (hist_prefix != 1) fail("core_reset: no held word was queued for read 2");
    start_read(ctrl, "core_reset read 2");
    wait_history(hist_prefix + FILL_WORDS, 4 * FILL_WORDS, "core_reset read 2 fill 0");
    start_samples(c);
    axi.check_flags(0, 0, 1, "core_reset read 2 after the stray word");
    wait_line(c.sos_line[0] + 1500);
    if (hist_index != hist_queue.size() - 1 || hist_valid !== 1'b1 || hist_first !== 1'b1)
      fail($sformatf("core_reset: the later fill is not waiting at the reset (word %0d of %0d)", hist_index,
                     hist_queue.size()));
    check_partial("core_reset read 2");
    core_reset_pulse(CORE_RESET_CYCLES);

    // Read 3 from scratch after the minimum reset
    axi.write_ok(CTRL, 32'h0, "CTRL in the first cycle after the minimum core reset");
    hist_idle_check = 1;
    arm_decisions(c);
    start_history(c.words);
    if (hist_prefix != 1) fail("core_reset: the waiting word of a later fill was not queued for read 3");
    start_read(ctrl, "core_reset read 3");
    wait_history(hist_prefix + FILL_WORDS, 4 * FILL_WORDS, "core_reset read 3 fill 0");
    axi.check_flags(0, 0, 1, "core_reset read 3 after fill 0 restarted");
    start_samples(c);
    finish_stream(c);
    axi.check_flags(0, c.sos_error, 1, "core_reset read 3 at the end");
    end_read("core_reset read 3");
    print_latency_figure();
  endtask

  // --------------------------------------------------------------------------
  // Test: register reset alone
  // --------------------------------------------------------------------------

  task automatic test_reg_reset();
    rdc_case     c;
    int          waited;
    bit          accepted;
    bit          responded;
    logic [31:0] data;

    c = load_case("frozen", 0);
    if (c == null) return;

    // The read ends with sector 0, so the smp_sos of sector 1 must start nothing
    if (c.sos_line.size() < 2) begin
      fail("reg_reset: the frozen case needs two sectors");
      return;
    end
    while (c.samples.size() > c.sos_line[1] + 64) void'(c.samples.pop_back());
    c.scan_sectors(1);

    power_up();
    axi.configure(c);
    start_read(case_ctrl(c), "reg_reset start");
    stream_case(c, c.words, FILL_WORDS);
    wait_line(c.sos_line[0] + 3000);

    // Accesses are held on the port through the reset
    axi.reg_tick();
    assert_reg_reset();
    reg_bus.awvalid = 1'b1;
    reg_bus.awaddr  = CTRL;
    reg_bus.wvalid  = 1'b1;
    reg_bus.wdata   = 32'h1;
    reg_bus.wstrb   = 4'hF;
    reg_bus.arvalid = 1'b1;
    reg_bus.araddr  = CTRL;
    reg_bus.rready  = 1'b1;
    ticks(REG_RESET_CYCLES);
    reg_rst_n       = 1'b1;
    reg_bus.awvalid = 1'b0;
    reg_bus.wvalid  = 1'b0;

    // The read of CTRL stays presented from the first cycle after the reset
    accepted  = 0;
    responded = 0;
    waited    = 0;
    while (!responded && waited < 16) begin
      #(DRIVE_DELAY);
      if (reg_bus.arready === 1'b1 && reg_bus.arvalid) begin
        accepted = 1;
        if (waited > 4) fail($sformatf("reg_reset: first read accepted %0d reg_clk cycles after the reset", waited));
      end
      if (reg_bus.rvalid === 1'b1) begin
        responded = 1;
        if (reg_bus.rresp !== 2'b00 || reg_bus.rdata !== 32'h0)
          fail($sformatf("reg_reset: CTRL read after the reset gave %0d %h, expected OKAY 0", reg_bus.rresp,
                         reg_bus.rdata));
      end
      axi.reg_tick();
      if (accepted) reg_bus.arvalid = 1'b0;
      waited++;
    end
    reg_bus.arvalid = 1'b0;
    reg_bus.rready  = 1'b0;
    if (!responded) fail("reg_reset: no response to the read after the reset");

    axi.read_expect(GAIN, GAIN_RESET, "GAIN after the register reset");
    axi.read_expect(CONFIG, 32'h0, "CONFIG after the register reset");
    axi.read_expect(DELAY0, 32'h0, "DELAY0 after the register reset");
    axi.read_ok(STATUS, data, "STATUS after the register reset");
    if (data[READ_ACTIVE] !== 1'b1 || data[CORE_READY] !== 1'b1)
      fail($sformatf("reg_reset: STATUS %h in the sector after the register reset", data));

    // The sector completes, then the read ends
    finish_stream(c);
    axi.wait_status(READ_ACTIVE, 0, 400, "reg_reset read end");
    hist_idle_check = 1;
    axi.read_expect(CTRL, 32'h0, "CTRL after the read ended");
    ticks(100);
    print_latency_figure();
  endtask

  // --------------------------------------------------------------------------
  // Test: both resets together
  // --------------------------------------------------------------------------

  task automatic test_both_resets();
    rdc_case c;

    c = load_case("frozen", 0);
    if (c == null) return;

    // Power-up at the minimum length, with transfers offered throughout
    hist_new.delete();
    hist_new.push_back('{first: 1'b1, data: pattern64(5)});
    hist_swap       = 1;
    hist_run        = 1;
    reg_bus.arvalid = 1'b1;
    reg_bus.araddr  = ID;
    reg_bus.awvalid = 1'b1;
    reg_bus.awaddr  = CTRL;
    reg_bus.wvalid  = 1'b1;
    reg_bus.wdata   = 32'h1;
    reg_bus.wstrb   = 4'hF;
    repeat (CORE_RESET_CYCLES) begin
      tick();
      if (hist_ready !== 1'b0 || reg_bus.arready !== 1'b0 || reg_bus.awready !== 1'b0 || reg_bus.wready !== 1'b0)
        fail("transfer accepted during both resets");
    end
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    axi.idle();
    hist_run        = 0;
    hist_idle_check = 1;
    if (hist_index != 0) fail("history word accepted during both resets");
    axi.read_expect(ID, ID_VALUE, "ID after both resets");
    axi.wait_status(CORE_READY, 1, 8, "power-up");

    // Read A with adaptation on, cut by both resets in its sector. The case
    // has no stream for adaptation on, so its decisions are only timed.
    axi.configure(c);
    start_read(case_ctrl(c) | 32'h2, "both_resets read A");
    c.name = "frozen with adaptation on";
    stream_case(c, c.words, FILL_WORDS);
    dec_exact_pairs = 0;
    wait_line(c.sos_line[0] + 2000);
    check_partial("both_resets read A");
    tick();
    assert_core_reset();
    assert_reg_reset();
    ticks(CORE_RESET_CYCLES);
    rst_n           = 1'b1;
    reg_rst_n       = 1'b1;
    smp_run         = 0;
    hist_run        = 0;
    hist_idle_check = 1;
    c.name          = "frozen";

    // Read B from scratch with offsets 0 again
    axi.read_expect(CTRL, 32'h0, "CTRL in the first cycle after both resets");
    axi.read_expect(GAIN, GAIN_RESET, "GAIN after both resets");
    run_case(c, 0, 0);
    print_latency_figure();
  endtask

  // --------------------------------------------------------------------------
  // Test: resets during coefficient transfers
  // --------------------------------------------------------------------------

  task automatic test_handshake();
    axi_result_t result;
    logic [15:0] target;
    logic [15:0] other;
    logic [15:0] touched [$];
    logic [63:0] word_before;
    logic [63:0] word_after;
    logic [63:0] data;
    int          response;
    int          span;
    int          start;
    int          iteration;
    int          outcome [2][3];

    power_up();

    // Known contents of every word used, row 0 included
    for (int copy = 0; copy < 2; copy++)
      for (int reader = 0; reader < 3; reader++) begin
        touched.push_back(coef_address(copy, reader, 0));
        for (int k = 0; k < 24; k++) touched.push_back(coef_address(copy, reader, 1 + 8 * k + reader));
      end
    foreach (touched[i]) axi.coef_write_ok(touched[i], pattern64(2000 + i), "handshake preload");

    // Length of an undisturbed write and read
    axi.write_ok(COEF_ADDR, {16'h0, touched[1]}, "COEF_ADDR");
    axi.write_ok(COEF_WDATA_LO, axi.coef_model[touched[1]][31:0], "COEF_WDATA_LO");
    axi.reg_tick();
    start = cycle;
    axi.transfer(1, COEF_WDATA_HI, axi.coef_model[touched[1]][63:32], 4'hF, 0, 0, 16'h0, result);
    span = cycle - start;
    axi.reg_tick();
    start = cycle;
    axi.transfer(0, 16'h0, 32'h0, 4'h0, 0, 1, COEF_RDATA_LO, result);
    if (cycle - start > span) span = cycle - start;
    if (result.read_data !== axi.coef_model[touched[1]][31:0]) fail("handshake: undisturbed read wrong");
    $display("NOTE handshake: coefficient access spans %0d clk cycles", span);

    iteration = 0;
    outcome   = '{'{0, 0, 0}, '{0, 0, 0}};
    for (int domain = 0; domain < 2; domain++) begin
      for (int operation = 0; operation < 2; operation++) begin
        for (int offset = 0; offset <= span + 2; offset++) begin
          string what;
          bit    write;

          write  = operation == 1;
          what   = $sformatf("%s reset at cycle %0d of a coefficient %s", domain == 0 ? "core" : "register",
                             offset, write ? "write" : "read");
          target      = touched[1 + (iteration % (touched.size() - 1))];
          other       = touched[1 + ((iteration + 37) % (touched.size() - 1))];
          data        = pattern64(5000 + iteration);
          word_before = axi.coef_model[target];
          axi.write_ok(COEF_ADDR, {16'h0, target}, what);
          if (write) axi.write_ok(COEF_WDATA_LO, data[31:0], what);

          // Access and reset from the same reg_clk cycle
          axi.reg_tick();
          fork
            begin
              if (write) axi.transfer(1, COEF_WDATA_HI, data[63:32], 4'hF, 0, 0, 16'h0, result);
              else axi.transfer(0, 16'h0, 32'h0, 4'h0, 0, 1, COEF_RDATA_LO, result);
            end
            begin
              ticks(offset);
              if (domain == 0) assert_core_reset();
              else assert_reg_reset();
              ticks(domain == 0 ? CORE_RESET_CYCLES : REG_RESET_CYCLES);
              rst_n     = 1'b1;
              reg_rst_n = 1'b1;
            end
          join

          // Outcome of the disturbed access
          case (write ? result.write_response : result.read_response)
            RESP_OKAY:   outcome[domain][0]++;
            RESP_SLVERR: outcome[domain][1]++;
            default:     outcome[domain][2]++;
          endcase
          if (write) begin
            axi.coef_read(target, word_after, response);
            if (response != RESP_OKAY)
              fail($sformatf("%s: read-back after the reset gave %s", what, axi.response_name(response)));
            if (result.write_response == RESP_OKAY && word_after !== data)
              fail($sformatf("%s: write answered OKAY but the word is %h, expected %h", what, word_after, data));
            else if (word_after !== data && word_after !== word_before)
              fail($sformatf("%s: false write, word %h is %h, expected %h or %h", what, target, word_after,
                             word_before, data));
            else if (result.write_response == RESP_LOST && domain == 0)
              fail($sformatf("%s: no write response", what));
            axi.coef_model[target] = word_after;
          end else begin
            if (result.read_response == RESP_OKAY && result.read_data !== word_before[31:0])
              fail($sformatf("%s: stale read %h, expected %h", what, result.read_data, word_before[31:0]));
            else if (result.read_response == RESP_SLVERR && result.read_data !== 32'h0)
              fail($sformatf("%s: SLVERR read returned %h", what, result.read_data));
            else if (result.read_response == RESP_LOST && domain == 0)
              fail($sformatf("%s: no read response", what));
          end

          // Next access reads fresh data
          axi.coef_expect(other, axi.coef_model[other], {what, ", next read"});
          iteration++;
        end
      end
    end

    // Every touched word, row 0 of each macro included
    foreach (touched[i]) axi.coef_expect(touched[i], axi.coef_model[touched[i]], "handshake final read-back");
    $display("NOTE handshake: %0d disturbed accesses, %0d words read back", iteration, touched.size());
    $display("NOTE handshake: core reset gave %0d OKAY and %0d SLVERR, register reset %0d OKAY and %0d lost",
             outcome[0][0], outcome[0][1], outcome[1][0], outcome[1][2]);

    // Each domain must have hit accesses in flight and let others complete
    if (outcome[0][0] == 0 || outcome[0][1] == 0) fail("handshake: the core resets never met a pending access");
    if (outcome[1][0] == 0 || outcome[1][2] == 0) fail("handshake: the register resets never met a pending access");
    if (outcome[1][1] != 0) fail("handshake: a register reset produced SLVERR");

    test_restart();
    test_restart_in_sector();
  endtask

  // --------------------------------------------------------------------------
  // Test: read enabled again soon after its end
  // --------------------------------------------------------------------------

  // Each read before a restart accepts a stray word, so a new read shows
  // itself by a cleared HIST_ERROR. The check waits well past the pipeline
  // behind the previous read, where the old read can no longer be active.
  localparam int RESTART_SETTLE      = 200;
  localparam int RESTART_AFTER_PAIRS = 6000;

  task automatic restart_read(input int gap, input string what);
    axi.write_ok(CTRL, 32'h0, {what, ", ENABLE cleared"});
    ticks(gap);
    axi.write_ok(CTRL, 32'h1, {what, ", ENABLE set"});
  endtask

  task automatic stray_in_read(input int seed, input string what);
    word_t stray [$];

    stray.push_back('{first: 1'b0, data: pattern64(seed)});
    start_history(stray);
    wait_history(1, 8, {what, ", stray word"});
  endtask

  task automatic check_restarted(input string what);
    logic [31:0] status;

    ticks(RESTART_SETTLE);
    axi.read_ok(STATUS, status, what);
    if (status[READ_ACTIVE] === 1'b1 && status[HIST_ERROR] === 1'b0) begin
      $display("NOTE handshake: %s: the next read started", what);
      return;
    end
    $display("NOTE handshake: %s: no read started, STATUS %h", what, status);
    fail($sformatf("%s: no read started, STATUS %h (READ_ACTIVE %b, HIST_ERROR %b left by the previous read)", what,
                   status, status[READ_ACTIVE], status[HIST_ERROR]));

    // Clear and set ENABLE far apart, so the next check starts afresh
    axi.write_ok(CTRL, 32'h0, {what, ", recovery"});
    axi.wait_status(READ_ACTIVE, 0, 100, {what, ", recovery"});
    start_read(32'h1, {what, ", recovery"});
  endtask

  task automatic test_restart();
    rdc_case c;
    word_t   stream [$];
    int      gaps [$];
    string   what;

    c = first_sector_case("frozen", RESTART_AFTER_PAIRS);
    if (c == null) return;
    if (case_ctrl(c) !== 32'h1) fail("handshake: frozen must run with adaptation off");
    axi.configure(c);

    // A sector and 6,000 pairs, then ENABLE cleared and set again at once
    start_read(32'h1, "restart read 1");
    stream = c.words;
    stream.push_front('{first: 1'b0, data: pattern64(900)});
    stream_case(c, stream, 1 + FILL_WORDS);
    finish_stream(c);
    axi.check_flags(0, 0, 1, "restart read 1 at the end");
    restart_read(0, "restart 0 cycles after a read with one sector");
    check_restarted("ENABLE set 0 cycles after it was cleared behind a sector");

    // ENABLE cleared inside the sector, set again a few cycles after its last pair
    c = first_sector_case("frozen", LOOK_AHEAD_PAIRS);
    if (c == null) return;
    stream = c.words;
    stream.push_front('{first: 1'b0, data: pattern64(901)});
    stream_case(c, stream, 1 + FILL_WORDS);
    wait_line(c.sos_line[0] + 1000);
    axi.write_ok(CTRL, 32'h0, "restart read 2, ENABLE cleared inside the sector");
    wait_line(c.detected_line[$]);
    ticks(4);
    axi.write_ok(CTRL, 32'h1, "restart read 2, ENABLE set after the sector");
    finish_stream(c);
    check_restarted("ENABLE cleared inside a sector, set 4 cycles after its last pair");

    // ENABLE cleared just after the sector, set again 20 cycles later
    c = first_sector_case("frozen", 30);
    if (c == null) return;
    stream = c.words;
    stream.push_front('{first: 1'b0, data: pattern64(902)});
    stream_case(c, stream, 1 + FILL_WORDS);
    wait_line(c.detected_line[$] + LOOK_AHEAD_PAIRS);
    restart_read(20, "restart read 3");
    finish_stream(c);
    check_restarted("ENABLE cleared 2 pairs after a sector, set 20 cycles later");

    // The restarted read takes a fill
    start_history(c.words);
    wait_history(FILL_WORDS, 4 * FILL_WORDS, "fill 0 after the restart");
    end_read("restart read 4 end");

    // Empty reads, ENABLE set again after each gap
    gaps = '{0, 1, 2, 3, 5, 8, 11, 20, 30, 38, 40, 44};
    foreach (gaps[i]) begin
      what = $sformatf("ENABLE set %0d cycles after it was cleared in an empty read", gaps[i]);
      start_read(32'h1, what);
      stray_in_read(910 + i, what);
      restart_read(gaps[i], what);
      check_restarted(what);
      end_read({what, ", end"});
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: read ended and enabled again inside a sector
  // --------------------------------------------------------------------------

  localparam int IN_SECTOR_TRAILING = 100;

  // ENABLE goes low inside the sector, from a write or from a register reset,
  // and is written 1 again in the same sector. The read ends on the edge that
  // captures the last pair and the next one starts by itself after the drain.
  // Fill 0 of that read waits on the port from the edge after the end.
  task automatic restart_in_sector(input bit reg_reset, input rdc_case c, input rdc_case next, input string what);
    word_t       stream [$];
    logic [31:0] status;
    int          end_edge;

    stream = c.words;
    stream.push_front('{first: 1'b0, data: pattern64(reg_reset ? 931 : 930)});
    start_read(32'h1, {what, ", start"});
    stream_case(c, stream, 1 + FILL_WORDS);
    axi.check_flags(0, 0, 1, {what, ", after the stray word"});
    wait_line(c.sos_line[0] + 1000);

    // ENABLE low, then high, both well inside the sector
    if (reg_reset) begin
      axi.reg_tick();
      assert_reg_reset();
      ticks(REG_RESET_CYCLES);
      reg_rst_n = 1'b1;
      axi.read_expect(CTRL, 32'h0, {what, ", CTRL after the register reset"});
    end else begin
      axi.write_ok(CTRL, 32'h0, {what, ", ENABLE cleared"});
      wait_line(c.sos_line[0] + 2000);
    end
    axi.write_ok(CTRL, 32'h1, {what, ", ENABLE set"});
    axi.read_ok(STATUS, status, what);
    if (status[READ_ACTIVE] !== 1'b1 || status[HIST_ERROR] !== 1'b1)
      fail($sformatf("%s: STATUS %h inside the sector after ENABLE was set, expected READ_ACTIVE 1 HIST_ERROR 1", what,
                     status));
    watch_ready_gap(what);

    wait_line(c.detected_line[$]);
    tick();
    start_history(next.words);
    finish_stream(c);
    end_edge = line_edge[c.detected_line[$]];
    check_ready_gap(end_edge, 1, what);
    if (hist_accept_edge.size() == 0)
      fail($sformatf("%s: no word of fill 0 taken after the restart", what));
    else if (hist_accept_edge[0] != first_word_edge(end_edge))
      fail($sformatf("%s: first word of fill 0 taken on edge %0d, %0d after the end, expected %0d", what,
                     hist_accept_edge[0], hist_accept_edge[0] - end_edge, first_word_edge(end_edge) - end_edge));

    // The new read cleared the HIST_ERROR of the stray word
    axi.read_ok(STATUS, status, what);
    $display("NOTE handshake: %s: first fill 0 word %0d edges after the end, STATUS %h %0d cycles after it", what,
             hist_accept_edge.size() ? hist_accept_edge[0] - end_edge : -1, status, cycle - end_edge);
    if (status[READ_ACTIVE] !== 1'b1 || status[HIST_ERROR:HIST_LATE] !== 3'b000)
      fail($sformatf("%s: STATUS %h after the restart, expected READ_ACTIVE 1 and no flag", what, status));
  endtask

  task automatic test_restart_in_sector();
    rdc_case c;
    rdc_case next;
    string   what;

    c    = first_sector_case("frozen", IN_SECTOR_TRAILING);
    next = first_sector_case("frozen", LOOK_AHEAD_PAIRS);
    if (c == null || next == null) return;

    // ENABLE written 0 and 1 inside the sector, then a sector in the new read
    what = "ENABLE cleared and set inside a sector";
    restart_in_sector(0, c, next, what);
    arm_decisions(next);
    wait_history(FILL_WORDS, 4 * FILL_WORDS, {what, ", fill 0 of the next read"});
    start_samples(next);
    finish_stream(next);
    axi.check_flags(0, 0, 0, {what, ", next read at the end"});
    end_read({what, ", next read"});

    // The new read starts from register reset values, so its stream is not
    // compared and the case is configured again after it.
    what = "register reset inside a sector, ENABLE set";
    restart_in_sector(1, c, next, what);
    end_read({what, ", next read"});
    axi.configure(c);
    print_latency_figure();
  endtask

  // --------------------------------------------------------------------------
  // Test: port protocol errors
  // --------------------------------------------------------------------------

  task automatic test_protocol();
    rdc_case     c;
    word_t       stream [$];
    int          early_line;
    int          inside_line;
    int          sector_line;
    int          valid_seen;
    logic [31:0] status;

    c = load_case("frozen", 0);
    if (c == null) return;
    if (c.sos_error || c.sos_line.size() < 2) begin
      fail("protocol: the frozen case must hold two sectors and no smp_sos error");
      return;
    end
    sector_line = c.sos_line[0];

    // ENABLE is cleared inside sector 0, so sector 1 must not start
    while (c.samples.size() > c.sos_line[1] + 64) void'(c.samples.pop_back());

    // smp_sos on the 100th valid pair of the read
    early_line = -1;
    valid_seen = 0;
    foreach (c.samples[i]) begin
      if (c.samples[i].valid !== 1'b1) continue;
      valid_seen++;
      if (valid_seen == 100) begin
        early_line = i;
        break;
      end
    end
    c.samples[early_line].sos = 1'b1;
    c.scan_sectors(1);
    if (c.sos_line.size() == 0 || c.sos_line[0] != sector_line || !c.sos_error)
      fail("protocol: the early smp_sos changes the framing of the case");

    power_up();
    axi.configure(c);

    // Read 1: stray word, early smp_sos, ENABLE cleared inside the sector
    start_read(case_ctrl(c), "protocol read 1");
    axi.check_flags(0, 0, 0, "protocol read 1 at the start");
    stream = c.words;
    stream.push_front('{first: 1'b0, data: pattern64(11)});
    arm_decisions(c);
    start_history(stream);
    wait_history(1, 8, "stray history word");
    wait_history(1 + FILL_WORDS, 4 * FILL_WORDS, "protocol fill 0");
    axi.check_flags(0, 0, 1, "protocol after the stray word");
    start_samples(c);
    wait_line(early_line + 20);
    axi.check_flags(0, 1, 1, "protocol after the early smp_sos");
    wait_line(sector_line + 1000);
    axi.write_ok(CTRL, 32'h0, "ENABLE cleared inside the sector");
    axi.read_expect(CTRL, 32'h0, "CTRL");
    axi.read_ok(STATUS, status, "STATUS");
    if (status[READ_ACTIVE] !== 1'b1) fail("protocol: the read ended inside its sector");
    axi.write_refused(CONFIG, 32'h0000_000F, 4'hF, "CONFIG while the sector completes");
    axi.write_ok(COEF_ADDR, {16'h0, coef_address(0, 0, 0)}, "COEF_ADDR while the sector completes");
    axi.write_refused(COEF_WDATA_HI, 32'h0BAD_0BAD, 4'hF, "coefficient write while the sector completes");
    axi.read_refused(COEF_RDATA_LO, "coefficient read while the sector completes");
    finish_stream(c);
    axi.check_flags(0, 1, 1, "protocol read 1 at the end");
    axi.wait_status(READ_ACTIVE, 0, 400, "protocol read 1 end");
    if (dec_index != c.detected_line.size()) fail("protocol: READ_ACTIVE fell before the last decision");
    hist_idle_check = 1;
    if (axi.coef_model.exists(16'h0)) axi.coef_expect(16'h0, axi.coef_model[16'h0], "word 0 after refused writes");

    // Read 2: fill restarted by hist_first, smp_sos inside the sector
    c.samples[early_line].sos = 1'b0;
    inside_line = sector_line + 50;
    c.samples[inside_line].sos = 1'b1;
    c.scan_sectors(1);
    if (c.sos_line.size() == 0 || c.sos_line[0] != sector_line || !c.sos_error)
      fail("protocol: the inner smp_sos changes the framing of the case");
    start_read(case_ctrl(c), "protocol read 2");
    axi.check_flags(0, 0, 0, "protocol read 2 at the start (flags cleared)");
    stream = c.words;
    for (int i = 40; i >= 0; i--) stream.push_front('{first: i == 0, data: pattern64(300 + i)});
    stream_case(c, stream, 41 + FILL_WORDS);
    axi.check_flags(0, 0, 1, "protocol after the restarted fill");
    wait_line(sector_line + 10);
    axi.check_flags(0, 0, 1, "protocol after the accepted smp_sos");
    wait_line(inside_line + 20);
    axi.check_flags(0, 1, 1, "protocol after the smp_sos inside the sector");
    wait_line(sector_line + 400);
    check_partial("protocol read 2");
    core_reset_pulse(CORE_RESET_CYCLES);
    test_stray_at_end();
    print_latency_figure();
    test_fill_after_read();
    test_sos_at_end();
  endtask

  // --------------------------------------------------------------------------
  // Test: next fill offered as a read ends
  // --------------------------------------------------------------------------

  // After ENABLE is cleared behind a complete sector, fill 0 of the next
  // read waits on the port. hist_ready must stay low until the next read
  // starts, which then takes the fill whole and detects its sector 0.
  task automatic test_fill_after_read();
    rdc_case     c;
    rdc_case     next;
    int          trailing [$];
    int          taken;
    int          high_at;
    int          cleared;
    string       what;
    logic [31:0] status;

    trailing = '{3, 30, 3000, LOOK_AHEAD_PAIRS};
    c = first_sector_case("frozen", trailing[0]);
    if (c == null) return;
    axi.configure(c);
    start_read(32'h1, "fill after read 1");
    stream_case(c, c.words, FILL_WORDS);
    finish_stream(c);
    axi.check_flags(0, 0, 0, "fill after read 1 at the end");

    for (int i = 1; i < trailing.size(); i++) begin
      next = first_sector_case("frozen", trailing[i]);
      if (next == null) return;
      what = $sformatf("fill 0 offered after a read with %0d pairs after its sector", trailing[i - 1]);

      axi.write_ok(CTRL, 32'h0, {what, ", ENABLE cleared"});
      cleared         = cycle;
      hist_ready_edge = -1;
      start_history(next.words);
      axi.wait_status(READ_ACTIVE, 0, 400, what);
      taken   = hist_index;
      high_at = hist_ready_edge;
      dec_armed       = 0;
      hist_idle_check = 1;
      if (high_at >= 0)
        $display("NOTE protocol: %s: %0d words taken before the next read, hist_ready high until %0d cycles after the write",
                 what, taken, high_at - cleared);
      else
        $display("NOTE protocol: %s: %0d words taken before the next read, hist_ready low", what, taken);
      if (taken != 0 || high_at >= 0)
        fail($sformatf("%s: hist_ready high or words taken between the reads", what));

      start_read(32'h1, what);
      axi.check_flags(0, 0, 0, {what, ", flags at the start"});
      arm_decisions(next);
      wait_history(FILL_WORDS, 4 * FILL_WORDS, {what, ", fill 0"});
      start_samples(next);
      finish_stream(next);
      axi.read_ok(STATUS, status, what);
      $display("NOTE protocol: %s: STATUS %h after sector 0", what, status);
      if (status[HIST_ERROR:HIST_LATE] !== 3'b000) fail($sformatf("%s: STATUS %h after sector 0", what, status));
      c = next;
    end
    end_read("fill after read end");
    print_latency_figure();
  endtask

  // --------------------------------------------------------------------------
  // Test: smp_sos as a read ends
  // --------------------------------------------------------------------------

  localparam int END_SOS_CLEAR_LINE = 1000;
  localparam int END_SOS_LINES      = 1400;

  // The core acts on a write of CTRL on the clk edge after the reg_clk edge
  // that accepts it. The accepting edge is the reg_clk edge after one with
  // both valids and both readies high.
  task automatic watch_ctrl_write(input logic [31:0] value, output int act_edge);
    act_edge = -1;
    repeat (4 * AXI_TIMEOUT) begin
      tick();
      #(DRIVE_DELAY);
      if (reg_clk === 1'b1 && reg_bus.awvalid && reg_bus.wvalid && reg_bus.awready === 1'b1
          && reg_bus.wready === 1'b1 && reg_bus.awaddr == CTRL && reg_bus.wdata == value) begin
        act_edge = cycle + 3;
        return;
      end
    end
    fail($sformatf("no write of %h to CTRL accepted", value));
  endtask

  // ENABLE cleared in a read with no sector after 1,000 valid pairs, with
  // smp_sos on the end edge and in the drain. The second pass writes ENABLE 1
  // in the drain, so that the start of the next read times the drain.
  task automatic test_sos_at_end();
    rdc_case     c;
    int          offsets [4] = '{0, 1, 20, DRAIN_CYCLES};
    int          valid_pairs;
    int          end_edge;
    int          polls;
    int          fell_at;
    logic [31:0] status;
    string       what;

    c = load_case("frozen", 0);
    if (c == null) return;
    while (c.samples.size() > END_SOS_LINES) void'(c.samples.pop_back());
    foreach (c.samples[i]) c.samples[i].sos = 1'b0;
    c.scan_sectors(1);
    c.name = "frozen without smp_sos";
    valid_pairs = 0;
    for (int i = 0; i < END_SOS_CLEAR_LINE; i++)
      if (c.samples[i].valid === 1'b1) valid_pairs++;
    if (valid_pairs < PREROLL_PAIRS || c.sos_line.size() != 0) begin
      fail($sformatf("protocol: %0d valid pairs before ENABLE is cleared, at least %0d needed", valid_pairs,
                     PREROLL_PAIRS));
      return;
    end

    for (int restart = 0; restart < 2; restart++) begin
      what = restart ? "smp_sos as a read ends, ENABLE set in the drain" : "smp_sos as a read ends";
      start_read(32'h1, what);
      axi.check_flags(0, 0, 0, {what, ", flags at the start"});
      start_samples(c);
      wait_line(END_SOS_CLEAR_LINE);
      watch_ready_gap(what);
      smp_extra_sos.delete();
      smp_extra_sent = 0;
      dec_valid_seen = 0;
      dec_sos_seen   = 0;
      fork
        axi.write_ok(CTRL, 32'h0, {what, ", ENABLE cleared"});
        begin
          watch_ctrl_write(32'h0, end_edge);
          if (end_edge >= 0)
            foreach (offsets[i]) smp_extra_sos[end_edge + offsets[i]] = 1;
        end
      join
      if (end_edge < 0) return;

      // READ_ACTIVE must not fall before the drain has run
      if (restart) begin
        axi.write_ok(CTRL, 32'h1, {what, ", ENABLE set"});
      end else begin
        polls = 0;
        do begin
          axi.read_ok(STATUS, status, what);
          polls++;
          if (status[READ_ACTIVE] !== 1'b1 && cycle <= end_edge + DRAIN_CYCLES)
            fail($sformatf("%s: READ_ACTIVE read 0 %0d cycles after the end, before the drain ended", what,
                           cycle - end_edge));
        end while (status[READ_ACTIVE] === 1'b1 && polls < 64);
        fell_at = cycle - end_edge;
        hist_idle_check = 1;
      end
      while (cycle < end_edge + DRAIN_CYCLES + 2 * DECISION_LATENCY) tick();

      // Nothing detected, no flag
      axi.read_ok(STATUS, status, what);
      if (restart)
        $display("NOTE protocol: %s: %0d of %0d smp_sos driven, %0d dec_valid, %0d dec_sos, STATUS %h", what,
                 smp_extra_sent, $size(offsets), dec_valid_seen, dec_sos_seen, status);
      else
        $display("NOTE protocol: %s: %0d of %0d smp_sos driven, %0d dec_valid, %0d dec_sos, READ_ACTIVE 0 read back %0d cycles after the end, STATUS %h",
                 what, smp_extra_sent, $size(offsets), dec_valid_seen, dec_sos_seen, fell_at, status);
      if (smp_extra_sent != $size(offsets))
        fail($sformatf("%s: %0d of %0d smp_sos driven on valid pairs", what, smp_extra_sent, $size(offsets)));
      if (dec_valid_seen != 0 || dec_sos_seen != 0)
        fail($sformatf("%s: %0d dec_valid and %0d dec_sos after the read end", what, dec_valid_seen, dec_sos_seen));
      if (status !== (restart ? 32'h3 : 32'h1))
        fail($sformatf("%s: STATUS %h, expected %h", what, status, restart ? 32'h3 : 32'h1));
      check_ready_gap(end_edge, restart, what);
      smp_extra_sos.delete();
      if (restart) end_read({what, ", next read"});
      smp_run = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: stray history words at the end of a read
  // --------------------------------------------------------------------------

  // In an empty read every slot is free, so hist_ready stays high until the
  // read ends and its last high edge is the last edge of the read. A probe
  // read with stray words held on the port finds that edge, then single
  // words are offered around it in further empty reads. Edges count from the
  // cycle in which the write that clears ENABLE is started, because the read
  // can end before that write's response.
  localparam int STRAY_WORDS = 200;

  task automatic empty_read(input string what, output int reference);
    start_read(32'h1, what);
    axi.check_flags(0, 0, 0, {what, " at the start"});
    hist_ready_edge = -1;
    reference       = cycle;
  endtask

  task automatic close_empty_read(input string what);
    axi.wait_status(READ_ACTIVE, 0, 100, what);
    hist_idle_check = 1;
    hist_run        = 0;
    tick();
  endtask

  task automatic test_stray_at_end();
    word_t       stray [$];
    word_t       single [$];
    int          reference;
    int          last_ready;
    int          on_last_edge;
    bit          accepted;
    string       outcome;
    logic [31:0] status;

    // Words still waiting from the read that was reset
    hist_run = 0;
    ticks(2);
    axi.wait_status(CORE_READY, 1, 8, "stray words after the core reset");
    axi.write_ok(CTRL, 32'h0, "ENABLE low after the core reset");
    for (int i = 0; i < STRAY_WORDS; i++) stray.push_back('{first: 1'b0, data: pattern64(700 + i)});
    single.push_back(stray[0]);

    // Probe read
    empty_read("stray probe read", reference);
    fork
      axi.write_ok(CTRL, 32'h0, "stray probe read, ENABLE cleared");
      start_history(stray);
    join
    close_empty_read("stray probe read end");
    if (hist_ready_edge <= reference) begin
      fail("stray probe read: hist_ready never high after ENABLE was cleared");
      return;
    end
    if (hist_index >= stray.size() || hist_accept_edge.size() == 0 || hist_accept_edge[$] != hist_ready_edge)
      fail($sformatf("stray probe read: %0d words accepted, the last at edge %0d, last hist_ready edge %0d",
                     hist_index, hist_accept_edge.size() ? hist_accept_edge[$] : -1, hist_ready_edge));
    last_ready = hist_ready_edge - reference;
    $display("NOTE protocol: %0d stray words accepted, the last hist_ready edge %0d cycles after ENABLE was cleared",
             hist_index, last_ready);
    axi.check_flags(0, 0, 1, "stray probe read at the end");

    // One word offered from each edge around the last. The driver puts a new
    // stream on the port one or two edges after it is handed over, so the
    // four offsets cover the last edge either way.
    on_last_edge = 0;
    for (int shift = -2; shift <= 1; shift++) begin
      string what;

      what = $sformatf("stray word offered %0d cycles after ENABLE was cleared", last_ready + shift);
      empty_read(what, reference);
      fork
        axi.write_ok(CTRL, 32'h0, {what, ", ENABLE cleared"});
        begin
          while (cycle - reference < last_ready + shift - 1) tick();
          start_history(single);
        end
      join
      close_empty_read(what);
      axi.read_ok(STATUS, status, what);

      accepted = hist_index == 1;
      if (!accepted) begin
        outcome = "not accepted";
      end else if (hist_accept_edge[0] == hist_ready_edge) begin
        outcome = "accepted on the last hist_ready edge";
        on_last_edge++;
      end else begin
        outcome = $sformatf("accepted on the last hist_ready edge minus %0d", hist_ready_edge - hist_accept_edge[0]);
      end
      $display("NOTE protocol: %s: %s, HIST_ERROR %b", what, outcome, status[HIST_ERROR]);
      if (status[HIST_ERROR] !== accepted || status[HIST_LATE] !== 1'b0 || status[SOS_ERROR] !== 1'b0)
        fail($sformatf("%s: word %s, STATUS %h has HIST_LATE %b SOS_ERROR %b HIST_ERROR %b, expected 0 0 %b", what,
                       outcome, status, status[HIST_LATE], status[SOS_ERROR], status[HIST_ERROR], accepted));
    end
    if (on_last_edge == 0) fail("protocol: no stray word was accepted on the last hist_ready edge of a read");
  endtask

  // --------------------------------------------------------------------------
  // Test: gain saturation and adaptation switched between sectors
  // --------------------------------------------------------------------------

  task automatic test_gain_adapt();
    rdc_case     c;
    rdc_case     held;
    int          flags [$];
    logic [31:0] ctrl;
    string       clean_cases [$];

    clean_cases = '{"clean3", "clean2"};

    power_up();

    // Large gains drive sat_8 of the gain stage on every reader
    c = load_case("gainsat", 0);
    if (c == null) return;
    if (c.meta_int("ctrl", 0) != 1) fail("gain_adapt: gainsat must run with adaptation off");
    run_case(c, 0, 0);
    print_latency_figure();

    // The offsets must start from 0 again
    core_reset_pulse(CORE_RESET_CYCLES);
    hist_idle_check = 1;

    // ADAPT_EN written in the middle of the sector before each change
    c = load_case("adaptmix", 0);
    if (c == null) return;
    c.meta_list("adapt_sectors", flags);
    ctrl = case_ctrl(c);
    if (flags.size() != c.sos_line.size() || flags.size() < 2 || ctrl[1] !== flags[0][0]) begin
      fail($sformatf("gain_adapt: adapt_sectors has %0d flags for %0d sectors, CTRL %h", flags.size(),
                     c.sos_line.size(), ctrl));
      return;
    end
    axi.configure(c);
    start_read(ctrl, "adaptmix start");
    axi.check_flags(0, 0, 0, "adaptmix flags at the start of the read");
    stream_case(c, c.words, FILL_WORDS);
    for (int sector = 1; sector < flags.size(); sector++) begin
      wait_line(c.sos_line[sector - 1] + SECTOR_PAIRS / 2);
      ctrl[1] = flags[sector][0];
      axi.write_ok(CTRL, ctrl, $sformatf("adaptmix ADAPT_EN %0d for sector %0d", flags[sector], sector));
      axi.read_expect(CTRL, ctrl, "adaptmix CTRL");
      if (smp_index >= c.sos_line[sector])
        fail($sformatf("adaptmix: ADAPT_EN for sector %0d written after its smp_sos", sector));
    end
    finish_stream(c);
    axi.check_flags(0, c.sos_error, 0, "adaptmix flags at the end of the read");
    end_read("adaptmix end");
    print_latency_figure();

    // The offsets left by adaptmix carry over into a read with adaptation
    // off in every sector, so their clock gate is closed when the core
    // reset arrives.
    c = load_case("frozen", 0);
    if (c == null) return;
    held = load_case("frozen", 0);
    if (held == null) return;
    held.decisions.delete();
    if (!held.load_decisions("decisions_held.txt", held.decisions) || held.decisions.size() != c.decisions.size()) begin
      fail($sformatf("gain_adapt: frozen decisions_held.txt unusable: %s", held.problem));
      return;
    end
    if (case_ctrl(c) !== 32'h1) fail("gain_adapt: frozen must run with adaptation off");
    held.name = "frozen after adaptmix";
    run_case(held, 0, 0);

    // Minimum core reset alone, then the same read with offsets 0
    core_reset_pulse(CORE_RESET_CYCLES);
    hist_idle_check = 1;
    start_read(case_ctrl(c), "frozen after the core reset");
    axi.check_flags(0, 0, 0, "frozen flags at the start of the read");
    stream_case(c, c.words, FILL_WORDS);
    finish_stream(c);
    axi.check_flags(0, c.sos_error, 0, "frozen flags at the end of the read");
    end_read("frozen end");
    print_latency_figure();

    // Adaptation on a clean, exactly equalized channel, from offsets 0
    foreach (clean_cases[i]) begin
      core_reset_pulse(CORE_RESET_CYCLES);
      hist_idle_check = 1;
      c = load_written_case(clean_cases[i]);
      if (c == null) return;
      if (case_ctrl(c) !== 32'h3) fail($sformatf("gain_adapt: %s must run with adaptation on", c.name));
      run_case(c, 0, 0);
      check_sector_errors(c);
      print_latency_figure();
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: reset synchronizer bypass
  // --------------------------------------------------------------------------

  // Register reset released with a read of ID waiting on the port. Returns
  // the reg_clk cycle after the release in which arready is seen.
  task automatic reg_reset_release(output int ready_at);
    bit responded;
    int waited;

    axi.reg_tick();
    assert_reg_reset();
    reg_bus.arvalid = 1'b1;
    reg_bus.araddr  = ID;
    reg_bus.rready  = 1'b1;
    repeat (REG_RESET_CYCLES / 2) begin
      axi.reg_tick();
      if (reg_bus.arready !== 1'b0 || reg_bus.rvalid !== 1'b0)
        fail($sformatf("test_mode %0d: AXI ready or response while reg_rst_n is low", test_mode));
    end
    reg_rst_n = 1'b1;

    ready_at  = -1;
    responded = 0;
    waited    = 0;
    while (!responded && waited < 16) begin
      axi.reg_tick();
      waited++;
      if (ready_at < 0 && reg_bus.arready === 1'b1) begin
        ready_at        = waited;
        reg_bus.arvalid = 1'b0;
      end
      if (reg_bus.rvalid === 1'b1) begin
        responded = 1;
        if (reg_bus.rresp !== 2'b00 || reg_bus.rdata !== ID_VALUE)
          fail($sformatf("test_mode %0d: ID read after the register reset gave %0d %h", test_mode, reg_bus.rresp,
                         reg_bus.rdata));
      end
    end

    // rready stays high through the edge that completes the response
    axi.reg_tick();
    axi.idle();
    if (!responded) fail($sformatf("test_mode %0d: no response to the read after the register reset", test_mode));
    $display("NOTE test_mode %0d: arready %0d reg_clk cycles after reg_rst_n rose", test_mode, ready_at);
  endtask

  // Core reset of minimum length, then one STATUS read presented a given
  // number of reg_clk cycles after the release
  task automatic core_ready_after(input int delay, output bit ready);
    logic [31:0] data;

    axi.reg_tick();
    assert_core_reset();
    repeat (CORE_RESET_CYCLES / 2) axi.reg_tick();
    rst_n = 1'b1;
    repeat (delay) axi.reg_tick();
    axi.read_ok(STATUS, data, "STATUS after the core reset");
    ready = data[CORE_READY];
  endtask

  task automatic test_test_mode();
    int          reg_ready [2];
    int          core_ready [2];
    bit          ready;
    logic [31:0] data;

    power_up();

    // Register reset release in both modes
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode[0];
      reg_reset_release(reg_ready[mode]);
    end

    // With the synchronizer bypassed, arready comes in the cycle after
    // arvalid as for any read, because arvalid was presented with the release.
    if (reg_ready[1] != 1)
      fail($sformatf("test_mode 1: arready %0d reg_clk cycles after reg_rst_n rose, expected 1", reg_ready[1]));
    if (reg_ready[0] <= reg_ready[1])
      fail($sformatf("register reset release: arready at %0d with the synchronizer and %0d bypassed", reg_ready[0],
                     reg_ready[1]));

    // Core reset release seen as STATUS.CORE_READY, swept by reg_clk cycle
    for (int mode = 0; mode < 2; mode++) begin
      test_mode        = mode[0];
      core_ready[mode] = -1;
      for (int delay = 0; delay <= 6 && core_ready[mode] < 0; delay++) begin
        core_ready_after(delay, ready);
        if (ready) core_ready[mode] = delay;
      end
      $display("NOTE test_mode %0d: CORE_READY first read as 1 from a read presented %0d reg_clk cycles after rst_n rose",
               mode, core_ready[mode]);
      if (core_ready[mode] < 0) fail($sformatf("test_mode %0d: CORE_READY stayed 0 after the core reset", mode));
    end

    // No exact count is specified here, so only the order is checked
    if (core_ready[1] < 0 || core_ready[0] <= core_ready[1])
      fail($sformatf("core reset release: CORE_READY from delay %0d with the synchronizer and %0d bypassed",
                     core_ready[0], core_ready[1]));

    // Core reset asserted during a read with the synchronizer bypassed
    test_mode = 1'b1;
    start_read(32'h1, "test_mode read");
    if (hist_ready !== 1'b1) fail("test_mode 1: hist_ready low at the start of a read");
    assert_core_reset();
    tick();
    if (hist_ready !== 1'b0) fail("test_mode 1: hist_ready high in the cycle after rst_n fell");
    axi.read_ok(STATUS, data, "STATUS during the core reset");
    if (data[CORE_READY] !== 1'b0 || data[READ_ACTIVE] !== 1'b0)
      fail($sformatf("test_mode 1: STATUS %h during the core reset", data));
    rst_n = 1'b1;
    axi.write_ok(CTRL, 32'h0, "CTRL low after the core reset");
    hist_idle_check = 1;
    axi.read_expect(STATUS, 32'h1, "STATUS after the core reset in test_mode 1");
    test_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin
    axi = new(reg_bus);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("decision_latency=%d", decision_latency));
    void'($value$plusargs("adaptation_latency=%d", adaptation_latency));
    if (decision_latency != DECISION_LATENCY || adaptation_latency != ADAPTATION_LATENCY)
      $display("NOTE expected latencies set to %0d and %0d cycles instead of %0d and %0d", decision_latency,
               adaptation_latency, DECISION_LATENCY, ADAPTATION_LATENCY);
    case (test_name)
      "workload":    watchdog_cycles = 160000;
      "delays":      watchdog_cycles = 240000;
      "limits":      watchdog_cycles = 50000;
      "histlate":    watchdog_cycles = 360000;
      "regs":        watchdog_cycles = 20000;
      "core_reset":  watchdog_cycles = 110000;
      "reg_reset":   watchdog_cycles = 60000;
      "both_resets": watchdog_cycles = 90000;
      "handshake":   watchdog_cycles = 200000;
      "protocol":    watchdog_cycles = 200000;
      "gain_adapt":  watchdog_cycles = 360000;
      "test_mode":   watchdog_cycles = 5000;
      default:       watchdog_cycles = 1000;
    endcase
    $display("NOTE test %s, clk period %0.3f ns", test_name, period_ns);

    // The resets fall just after time 0. A reset that is low from time 0 has
    // no falling edge, so the synchronizers would assert only at the first
    // clock edge and the outputs would not be reset at the second.
    #(DRIVE_DELAY);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;

    case (test_name)
      "workload":    test_workload();
      "delays":      test_delays();
      "limits":      test_limits();
      "histlate":    test_histlate();
      "regs":        test_regs();
      "core_reset":  test_core_reset();
      "reg_reset":   test_reg_reset();
      "both_resets": test_both_resets();
      "handshake":   test_handshake();
      "protocol":    test_protocol();
      "gain_adapt":  test_gain_adapt();
      "test_mode":   test_test_mode();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    tick();
    if (adapt_latency_max >= 0) begin
      $display("NOTE %0d offset updates checked in this run", updates_checked);
      $display("FIGURE adaptation_latency_cycles %0d", adapt_latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    if (axi.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("NOTE %0d errors", axi.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
