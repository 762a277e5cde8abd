`timescale 1ns/1ps

module spmv_tb;
  import spmv_model_pkg::*;
  import spmv_stimulus_pkg::*;

  localparam int IDLE_LIMIT = 3000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 20;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic [255:0] s_val_tdata;
  logic         s_val_tvalid;
  logic         s_val_tready;
  logic [127:0] s_desc_tdata;
  logic         s_desc_tvalid;
  logic         s_desc_tready;
  logic [255:0] m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tready;
  logic         m_res_tlast;

  spmv_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_val_tdata   (s_val_tdata),
    .s_val_tvalid  (s_val_tvalid),
    .s_val_tready  (s_val_tready),
    .s_desc_tdata  (s_desc_tdata),
    .s_desc_tvalid (s_desc_tvalid),
    .s_desc_tready (s_desc_tready),
    .m_res_tdata   (m_res_tdata),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (m_res_tready),
    .m_res_tlast   (m_res_tlast)
  );

  real period_ns;
  string test;
  int seed;
  spmv_random random;
  spmv_engine_model model;

  // traffic in flight
  bit [127:0]   descriptor_queue[$];
  bit [255:0]   value_queue[$];
  result_beat_t expect_queue[$];
  int           hold_marks[$];
  window_t      windows[$];
  longint       descriptor_cycle[$];
  longint       descriptor_waits[$];
  int           descriptors_taken;
  int           values_taken;
  int           results_taken;
  bit           descriptor_done;
  bit           value_done;
  bit           sources_stale;

  // source and sink behaviour
  int descriptor_percent;
  int value_percent;
  int ready_percent;
  int ready_low_cycles;
  int hold_ready_cycles;
  bit ready_bursts;
  bit ready_after_valid;
  int burst_left;
  int burst_mode;
  bit vary_sources;
  int vary_left;
  bit offer_in_reset;

  // checking state
  longint       cycle;
  int           edges_since_rise;
  bit           judging;
  bit           release_check;
  bit           first_transfer_check;
  int           release_descriptors;
  int           release_values;
  real          event_at;
  bit           event_level;
  bit           fall_needs_value;
  bit [2:0]     reset_stages;
  bit           traffic_cut;
  spmv_stimulus traffic_after_reset;
  realtime      last_rise;
  int           errors;
  int           idle_cycles;
  bit           held_valid;
  bit           held_taken;
  logic [255:0] held_data;
  logic         held_last;

  // counts for the report
  longint waiting_descriptors;
  longint waiting_results;
  int     result_wait;
  int     longest_result_wait;
  int     flushes_open;
  int     taken_in_drain[16];

  // The verdict is printed ahead of $error, because Verilator stops at the first one.
  function automatic void fail(string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // traffic into the queues and the model

  function automatic void queue_traffic(spmv_stimulus s);
    int base;
    int hold;
    int window_base;
    window_t shifted;

    base = descriptors_taken + descriptor_queue.size();
    window_base = windows.size();
    s.finish();
    foreach (s.beats[i]) begin
      value_queue.push_back(s.beats[i]);
      model.push_value(s.beats[i]);
    end

    hold = 0;
    foreach (s.descriptors[i]) begin
      if (hold < s.holds.size() && s.holds[hold] == i) begin
        hold_marks.push_back(base + i);
        hold++;
      end
      model.process(s.descriptors[i]);
      descriptor_queue.push_back(s.descriptors[i]);
    end
    while (model.expected.size() > 0)
      expect_queue.push_back(model.expected.pop_front());

    foreach (s.windows[i]) begin
      shifted = s.windows[i];
      shifted.first += base;
      shifted.last += base;
      if (shifted.baseline >= 0)
        shifted.baseline += window_base;
      windows.push_back(shifted);
    end

    if (model.undefined_reads > 0)
      fail($sformatf("stimulus reads %0d vector entries that were never loaded", model.undefined_reads));
    if (model.missing_values > 0)
      fail($sformatf("stimulus lacks %0d value beats", model.missing_values));
  endfunction

  // traffic cut by a reset is dropped, and so are its results
  function automatic void cut_traffic();
    descriptor_queue.delete();
    value_queue.delete();
    expect_queue.delete();
    hold_marks.delete();
    model.reset();
    flushes_open = 0;
    sources_stale = 1;
    held_valid = 0;
  endfunction

  function automatic bit work_left();
    return descriptor_queue.size() > 0 || value_queue.size() > 0 || expect_queue.size() > 0;
  endfunction

  // drive a quarter period after the edge

  function automatic void drive_sources();
    bit offer;
    int rates[6] = '{100, 100, 80, 50, 25, 5};

    if (vary_sources) begin
      if (vary_left == 0) begin
        descriptor_percent = rates[random.range(0, 5)];
        value_percent = rates[random.range(0, 5)];
        ready_percent = rates[random.range(0, 4)];
        vary_left = random.range(20, 300);
      end
      vary_left--;
    end

    offer = rst_n || offer_in_reset;
    if (descriptor_done || sources_stale || !offer)
      s_desc_tvalid = 0;
    if (value_done || sources_stale || !offer)
      s_val_tvalid = 0;
    descriptor_done = 0;
    value_done = 0;
    sources_stale = 0;

    if (!s_desc_tvalid) begin
      if (offer && descriptor_queue.size() > 0 && random.chance(descriptor_percent)) begin
        s_desc_tvalid = 1;
        s_desc_tdata = descriptor_queue[0];
      end else begin
        s_desc_tdata = random.bits128();
      end
    end

    if (!s_val_tvalid) begin
      if (offer && value_queue.size() > 0 && random.chance(value_percent)) begin
        s_val_tvalid = 1;
        s_val_tdata = value_queue[0];
      end else begin
        s_val_tdata = random.bits256();
      end
    end

    if (hold_ready_cycles > 0 && hold_marks.size() > 0 && descriptors_taken > hold_marks[0]) begin
      void'(hold_marks.pop_front());
      ready_low_cycles = hold_ready_cycles;
    end
  endfunction

  function automatic void drive_ready();
    bit ready;

    if (!judging) begin
      m_res_tready = 0;
    end else if (ready_after_valid) begin
      ready = random.chance(70);
      m_res_tready = m_res_tvalid && ready;
    end else if (ready_low_cycles > 0) begin
      m_res_tready = 0;
      ready_low_cycles--;
    end else if (ready_bursts) begin
      if (burst_left == 0) begin
        burst_mode = random.range(0, 5);
        if (burst_mode == 0)
          burst_left = random.range(60, 400);
        else
          burst_left = random.range(10, 80);
      end
      burst_left--;
      case (burst_mode)
        0: m_res_tready = 0;
        1: m_res_tready = random.chance(50);
        2: m_res_tready = cycle[0];
        3: m_res_tready = cycle % 5 != 0;
        4: m_res_tready = cycle % 7 == 0;
        default: m_res_tready = 1;
      endcase
    end else begin
      m_res_tready = random.chance(ready_percent);
    end
  endfunction

  // sample a quarter period before the edge

  function automatic void check_result();
    result_beat_t expected;
    string text;

    expected = expect_queue.pop_front();
    results_taken++;
    if (m_res_tdata === expected.data && m_res_tlast === expected.last)
      return;

    if (expected.last)
      text = $sformatf("result mismatch in row-block %0d, status beat:", expected.rowblock);
    else
      text = $sformatf("result mismatch in row-block %0d, beat %0d (rows %0d to %0d):", expected.rowblock,
                       expected.beat, 4 * expected.beat, 4 * expected.beat + 3);
    if (m_res_tlast !== expected.last)
      text = {text, $sformatf(" tlast %b, expected %b", m_res_tlast, expected.last)};
    for (int k = 0; k < 4; k++)
      if (m_res_tdata[64*k +: 64] !== expected.data[64*k +: 64])
        text = {text, $sformatf(" [%0d] %h, expected %h", k, m_res_tdata[64*k +: 64], expected.data[64*k +: 64])};
    fail(text);
  endfunction

  function automatic void check_reset_levels();
    if ($isunknown({s_val_tready, s_desc_tready, m_res_tvalid}))
      fail($sformatf("unknown handshake output: s_val_tready %b s_desc_tready %b m_res_tvalid %b",
                     s_val_tready, s_desc_tready, m_res_tvalid));

    if (!reset_stages[2] && (s_val_tready || s_desc_tready || m_res_tvalid))
      fail($sformatf("s_val_tready %b s_desc_tready %b m_res_tvalid %b ahead of an edge that clears the engine",
                     s_val_tready, s_desc_tready, m_res_tvalid));

    if (release_check && rst_n && edges_since_rise == 5) begin
      if (s_val_tready !== 1'b1 || s_desc_tready !== 1'b1)
        fail($sformatf("s_val_tready %b s_desc_tready %b at the sixth rising edge after reset", s_val_tready, s_desc_tready));
      release_check = 0;
    end
  endfunction

  function automatic void sample();
    bit progress;

    progress = 0;
    if (judging)
      check_reset_levels();

    if (judging && reset_stages[2]) begin
      // inputs
      if (s_desc_tvalid && !s_desc_tready)
        waiting_descriptors++;
      if (s_desc_tvalid && s_desc_tready) begin
        if (flushes_open > 0)
          taken_in_drain[s_desc_tdata[3:0]]++;
        if (s_desc_tdata[3:0] == KIND_FLUSH)
          flushes_open++;
        void'(descriptor_queue.pop_front());
        descriptor_cycle.push_back(cycle + 1);
        descriptor_waits.push_back(waiting_descriptors);
        descriptors_taken++;
        descriptor_done = 1;
        progress = 1;
      end
      if (s_val_tvalid && s_val_tready) begin
        void'(value_queue.pop_front());
        values_taken++;
        value_done = 1;
        progress = 1;
      end

      // the transfers offered from the first cycle after reset are taken by the sixth edge
      if (first_transfer_check && edges_since_rise == 5) begin
        if (descriptors_taken == release_descriptors)
          fail("the descriptor offered since the first cycle after reset was not taken by the sixth rising edge");
        if (values_taken == release_values)
          fail("the value beat offered since the first cycle after reset was not taken by the sixth rising edge");
        first_transfer_check = 0;
      end

      // a result beat stays as it is until it is taken
      if (held_valid && !held_taken) begin
        if (m_res_tvalid !== 1'b1)
          fail("m_res_tvalid fell before its transfer");
        else if (m_res_tdata !== held_data || m_res_tlast !== held_last)
          fail("m_res_tdata or m_res_tlast changed while m_res_tvalid waited for m_res_tready");
      end
      held_valid = m_res_tvalid;
      held_taken = m_res_tvalid && m_res_tready;
      held_data = m_res_tdata;
      held_last = m_res_tlast;

      if (m_res_tvalid && !m_res_tready) begin
        waiting_results++;
        result_wait++;
        if (result_wait > longest_result_wait)
          longest_result_wait = result_wait;
      end else begin
        result_wait = 0;
      end

      // result beats in order
      if (m_res_tvalid) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("m_res_tvalid high with no result pending (tlast %b, tdata %h)", m_res_tlast, m_res_tdata));
        end else if (m_res_tready) begin
          if (m_res_tlast && flushes_open > 0)
            flushes_open--;
          check_result();
          progress = 1;
        end
      end
    end

    // watchdogs
    if (progress || !work_left())
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles with %0d descriptors, %0d value beats and %0d result beats outstanding",
                     IDLE_LIMIT, descriptor_queue.size(), value_queue.size(), expect_queue.size()));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("the run exceeds %0d cycles", CYCLE_LIMIT));
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // cycles

  // The rest of a cycle after the drive point. A reset event moves rst_n at
  // event_at periods after the edge, between the drive and the sample point.
  task automatic finish_cycle();
    if (event_at > 0.0) begin
      #((event_at - 0.25) * period_ns);
      if (fall_needs_value && !(s_val_tvalid && s_val_tready))
        fail("s_val_tready fell before rst_n, so the reset case was not reached");
      fall_needs_value = 0;
      rst_n = event_level;
      #((0.75 - event_at) * period_ns);
      event_at = 0.0;
    end else begin
      #(0.5 * period_ns);
    end
    sample();
    @(posedge clk);
    cycle++;
    if (rst_n)
      edges_since_rise++;
    else
      edges_since_rise = 0;

    // the engine's own reset count: rst_n passes two stages and a register, and
    // each edge that sees that register low clears the engine
    if (!reset_stages[2] && !traffic_cut) begin
      cut_traffic();
      traffic_cut = 1;
      if (traffic_after_reset != null) begin
        queue_traffic(traffic_after_reset);
        expect_first_transfer();
        traffic_after_reset = null;
      end
    end
    reset_stages = {reset_stages[1:0], rst_n};
    if (reset_stages[2])
      traffic_cut = 0;
    #(0.25 * period_ns);
  endtask

  task automatic step();
    drive_sources();
    drive_ready();
    finish_cycle();
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      step();
  endtask

  task automatic run_until_done();
    while (work_left())
      step();
    run_cycles(40);
  endtask

  task automatic run_until_values(int count);
    while (values_taken < count)
      step();
  endtask

  task automatic run_until_results(int count);
    while (results_taken < count)
      step();
  endtask

  task automatic run_until_checked();
    while (expect_queue.size() > 0)
      step();
  endtask

  // reset

  // The handshakes change only in the first fifth of a cycle, as outputs of
  // registers. A change at the time step of an edge reads one period from the last.
  always @(posedge clk)
    last_rise = $realtime;

  always @(s_val_tready or s_desc_tready or m_res_tvalid) begin
    if (judging && $realtime - last_rise > 0.2 * period_ns && $realtime - last_rise < 0.999 * period_ns)
      fail($sformatf("handshake changed %0.3f ns after a rising edge: s_val_tready %b s_desc_tready %b m_res_tvalid %b",
                     $realtime - last_rise, s_val_tready, s_desc_tready, m_res_tvalid));
  end

  function automatic void expect_first_transfer();
    first_transfer_check = 1;
    release_descriptors = descriptors_taken;
    release_values = values_taken;
  endfunction

  // rst_n falls in the cycle already driven and is low at low_cycles edges.
  // Traffic goes on until the first edge that clears the engine, and the next
  // traffic is queued right after that edge.
  task automatic reset_driven(real fall_at, int low_cycles, real rise_at, spmv_stimulus next);
    traffic_after_reset = next;
    event_at = fall_at;
    event_level = 0;
    finish_cycle();
    run_cycles(low_cycles - 1);
    event_at = rise_at;
    event_level = 1;
    release_check = 1;
    step();
    while (traffic_after_reset != null)
      step();
  endtask

  task automatic reset_engine(real fall_at, int low_cycles, real rise_at, spmv_stimulus next);
    drive_sources();
    drive_ready();
    reset_driven(fall_at, low_cycles, rise_at, next);
  endtask

  // rst_n is applied before the first edge, and outputs are judged from the
  // second edge of reset on, when a random start has been cleared
  task automatic power_up();
    #(0.1 * period_ns);
    rst_n = 0;
    @(posedge clk);
    #(0.25 * period_ns);
    run_cycles(2);
    judging = 1;
    run_cycles(6);
    rst_n = 1;
    release_check = 1;
    if (!vary_sources)
      expect_first_transfer();
  endtask

  // timing windows

  function automatic longint window_cycles(window_t w);
    if (w.last >= descriptor_cycle.size())
      return -1;
    return descriptor_cycle[w.last] - descriptor_cycle[w.first];
  endfunction

  // A window times the engine only while the full descriptor queue holds the source back.
  function automatic void check_window_held(window_t w);
    if (w.last < descriptor_waits.size() && descriptor_waits[w.last] == descriptor_waits[w.first])
      fail($sformatf("s_desc_tready never fell in window %s, so it did not time the engine", w.name));
  endfunction

  function automatic void check_windows();
    longint measured;
    longint reference;

    foreach (windows[i]) begin
      measured = window_cycles(windows[i]);
      $display("window %s: %0d cycles, ideal %0d, allowed %0d", windows[i].name, measured, windows[i].ideal,
               windows[i].allowed);
      check_window_held(windows[i]);
      if (measured < 0)
        fail($sformatf("window %s was not reached", windows[i].name));
      else if (measured > windows[i].allowed)
        fail($sformatf("cycle count of %s: %0d cycles, allowed %0d", windows[i].name, measured, windows[i].allowed));
      if (windows[i].baseline >= 0) begin
        reference = window_cycles(windows[windows[i].baseline]);
        if (measured > reference)
          fail($sformatf("cycle count of %s: %0d cycles, more than the %0d of %s", windows[i].name, measured,
                         reference, windows[windows[i].baseline].name));
      end
    end
  endfunction

  // Each block repeats one pattern of P runs, and the handshakes of descriptors
  // a and a + m*P at s_desc, taken well inside the block while the full
  // descriptor queue takes a descriptor only when the run expander frees a slot,
  // are as many cycles apart as the expander spends on m whole patterns. The
  // figure is 100 times m times the pattern's sum of ceil(n/4) over that count.
  function automatic void report_throughput();
    longint measured;
    longint ideal;
    longint scaled;

    measured = 0;
    ideal = 0;
    foreach (windows[i]) begin
      $display("window %s: %0d cycles, ideal %0d", windows[i].name, window_cycles(windows[i]), windows[i].ideal);
      if (window_cycles(windows[i]) < 0) begin
        fail($sformatf("window %s was not reached", windows[i].name));
        return;
      end
      check_window_held(windows[i]);
      measured += window_cycles(windows[i]);
      ideal += windows[i].ideal;
    end
    scaled = (ideal * 100000 + measured / 2) / measured;
    $display("FIGURE run_throughput_pct %0d.%03d", scaled / 1000, scaled % 1000);
  endfunction

  // runs

  task automatic test_workload();
    spmv_stimulus s;
    s = new(random);
    build_workload(s);
    queue_traffic(s);
    run_until_done();
    report_throughput();
  endtask

  task automatic test_random();
    spmv_stimulus s;
    s = new(random);
    build_random(s, 1100);
    queue_traffic(s);
    run_until_done();
  endtask

  task automatic test_backpressure();
    spmv_stimulus s;
    s = new(random);
    build_backpressure(s);
    ready_bursts = 1;
    queue_traffic(s);
    run_until_done();
    if (longest_result_wait < 60)
      fail($sformatf("case not reached: the longest wait of a result beat was %0d cycles", longest_result_wait));

    // A sink may wait for m_res_tvalid before it raises m_res_tready, so a
    // drain that waits for m_res_tready hangs here.
    s = new(random);
    s.rowblock(9, 32'h0000_C000);
    s.block(0);
    for (int row = 0; row < 10; row++)
      s.run_anywhere(row, s.random.range(1, 12), 1);
    s.flush();
    s.rowblock(0, 32'h0000_C100);
    s.flush();
    ready_bursts = 0;
    ready_after_valid = 1;
    queue_traffic(s);
    run_until_done();
  endtask

  task automatic test_flush();
    spmv_stimulus s;
    s = new(random);
    build_flush(s);
    hold_ready_cycles = 150;
    queue_traffic(s);
    run_until_done();
    if (taken_in_drain[KIND_RUN] == 0 || taken_in_drain[KIND_ROWBLOCK] == 0 || taken_in_drain[KIND_FLUSH] == 0)
      fail($sformatf("case not reached: %0d RUN, %0d ROWBLOCK and %0d FLUSH taken during a drain",
                     taken_in_drain[KIND_RUN], taken_in_drain[KIND_ROWBLOCK], taken_in_drain[KIND_FLUSH]));
  endtask

  task automatic test_directed();
    spmv_stimulus s;
    s = new(random);
    case (test)
      "packing": build_packing(s);
      "vload_order": build_vload_order(s);
      "reclose": build_reclose(s);
      "malformed": build_malformed(s);
      default: build_fp_special(s);
    endcase
    queue_traffic(s);
    run_until_done();
    check_windows();
  endtask

  // traffic whose results are all checked before the next reset
  function automatic spmv_stimulus checked_traffic(bit [31:0] base);
    spmv_stimulus s;
    s = new(random);
    s.vload(0, 128);
    s.vload(1, 128);
    s.rowblock(31, base);
    s.block(0);
    for (int row = 0; row < 32; row++)
      s.run_anywhere(row, s.random.range(1, 12), 1);
    s.block(1);
    for (int row = 0; row < 32; row += 2)
      s.run_anywhere(row, s.random.range(1, 12), 1);
    s.flush();
    return s;
  endfunction

  task automatic test_reset();
    spmv_stimulus s;
    int value_base;
    int result_base;

    // during a vector load
    queue_traffic(checked_traffic(32'h0000_0100));
    run_until_checked();
    s = new(random);
    s.vload(1, 128);
    value_base = values_taken;
    queue_traffic(s);
    run_until_values(value_base + 40);
    $display("reset at cycle %0d during a vector load, after %0d of its 128 beats", cycle, values_taken - value_base);
    reset_engine(0.25, 3, 0.25, checked_traffic(32'h0000_0200));

    // in a run
    run_until_checked();
    s = new(random);
    s.block(1);
    s.run(3, 0, 512, 1);
    s.run(4, 0, 512, 1);
    value_base = values_taken;
    queue_traffic(s);
    run_until_values(value_base + 64);
    $display("reset at cycle %0d in a run of 512 elements, after %0d of 256 value beats", cycle, values_taken - value_base);
    reset_engine(0.25, 1, 0.25, checked_traffic(32'h0000_0300));

    // in a drain held by m_res_tready, with the next traffic offered during reset
    run_until_checked();
    s = new(random);
    s.block(0);
    s.rowblock(511, 32'h0000_0400);
    for (int row = 0; row < 512; row += 5)
      s.run_anywhere(row, s.random.range(1, 8), 1);
    s.flush();
    result_base = results_taken;
    queue_traffic(s);
    run_until_results(result_base + 10);
    ready_low_cycles = 1000;
    run_cycles(30);
    $display("reset at cycle %0d in a drain, after %0d of its %0d beats and 30 cycles of m_res_tready low", cycle,
             results_taken - result_base, results_taken - result_base + expect_queue.size());
    offer_in_reset = 1;
    reset_engine(0.25, 5, 0.25, checked_traffic(32'h0000_0500));
    offer_in_reset = 0;
    ready_low_cycles = 0;

    // Between edges, while a value beat is offered and s_val_tready is high.
    // Slice 1, a short row count, an open row, written rows and set flags are
    // left behind, and none of them may outlast the reset.
    run_until_checked();
    s = new(random);
    s.block(1);
    s.rowblock(31, 32'h0000_0700);
    s.unknown(7);
    s.run_values(2, 40, 1, '{64'h7FF0000000000001, 64'h3FF0000000000000});
    s.run_anywhere(5, 9, 0);
    s.vload(0, 128);
    for (int row = 0; row < 32; row++)
      s.run_anywhere(row, 8, 1);
    value_base = values_taken;
    queue_traffic(s);
    run_until_values(value_base + 20);
    drive_sources();
    drive_ready();
    while (!(s_val_tvalid && s_val_tready)) begin
      finish_cycle();
      drive_sources();
      drive_ready();
    end
    $display("reset at cycle %0d, 0.37 period after the edge, with a value beat offered and s_val_tready high", cycle);
    s = new(random);
    s.vload(0, 128);
    s.vload(1, 128);
    for (int row = 0; row < 512; row += 3)
      s.run_anywhere(row, s.random.range(1, 12), 1);
    s.run_anywhere(5, 4, 1);
    s.flush();
    fall_needs_value = 1;
    reset_driven(0.37, 2, 0.61, s);
    run_until_done();
  endtask

  // end of a run

  task automatic finish_run();
    if (expect_queue.size() > 0)
      fail($sformatf("%0d result beats never came", expect_queue.size()));
    $display("FIGURE cycles %0d", cycle);
    $display("%0d descriptors, %0d value beats and %0d result beats checked", descriptors_taken, values_taken,
             results_taken);
    $display("%0d cycles of s_desc_tvalid waiting, %0d of m_res_tvalid waiting (longest %0d)", waiting_descriptors,
             waiting_results, longest_result_wait);
    $display("taken during a drain: %0d RUN, %0d BLOCK, %0d ROWBLOCK, %0d VLOAD, %0d FLUSH", taken_in_drain[KIND_RUN],
             taken_in_drain[KIND_BLOCK], taken_in_drain[KIND_ROWBLOCK], taken_in_drain[KIND_VLOAD],
             taken_in_drain[KIND_FLUSH]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // Every variable is set here, because gate-level runs fill uninitialised
  // bench variables with random values too.
  initial begin
    clk = 0;
    rst_n = 1;
    scan_en = 0;
    scan_in = '0;
    s_val_tdata = '0;
    s_val_tvalid = 0;
    s_desc_tdata = '0;
    s_desc_tvalid = 0;
    m_res_tready = 0;

    descriptors_taken = 0;
    values_taken = 0;
    results_taken = 0;
    descriptor_done = 0;
    value_done = 0;
    sources_stale = 0;
    descriptor_percent = 100;
    value_percent = 100;
    ready_percent = 100;
    ready_low_cycles = 0;
    hold_ready_cycles = 0;
    ready_bursts = 0;
    ready_after_valid = 0;
    burst_left = 0;
    burst_mode = 0;
    vary_sources = 0;
    vary_left = 0;
    offer_in_reset = 0;
    cycle = 0;
    edges_since_rise = 0;
    judging = 0;
    release_check = 0;
    first_transfer_check = 0;
    release_descriptors = 0;
    release_values = 0;
    event_at = 0.0;
    event_level = 0;
    fall_needs_value = 0;
    reset_stages = '0;
    traffic_cut = 0;
    traffic_after_reset = null;
    last_rise = 0;
    errors = 0;
    idle_cycles = 0;
    held_valid = 0;
    held_taken = 0;
    held_data = '0;
    held_last = 0;
    waiting_descriptors = 0;
    waiting_results = 0;
    result_wait = 0;
    longest_result_wait = 0;
    flushes_open = 0;
    taken_in_drain = '{default: 0};

    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) * 1000003 + 64'(test.len()) * 977 + 64'(test[0]));
    model = new();
    vary_sources = test == "random";
    $display("test %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    power_up();
    case (test)
      "workload": test_workload();
      "random": test_random();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "flush": test_flush();
      "packing", "vload_order", "reclose", "malformed", "fp_special": test_directed();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  initial begin
    #1ms;
    fail("simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
