`timescale 1ns/1ps

module spmv_lane_tb;
  import spmv_model_pkg::*;
  import spmv_stimulus_pkg::*;

  localparam int DEPTH = spmv_pkg::ELEMENT_FIFO_DEPTH;
  localparam int LATENCY = 10;
  localparam int ERROR_LIMIT = 20;

  typedef struct {
    bit         push;
    bit [255:0] data;
    bit         read;
    bit         write;
    bit         flush;
    bit [8:0]   column;
    bit         slice;
    bit [3:0]   mask;
    bit [8:0]   row;
    bit         last;
  } command_t;

  // the read slot that a pushed element is meant for
  typedef struct {
    bit [8:0] column;
    bit       slice;
    bit [3:0] mask;
    bit [8:0] row;
    bit       last;
  } plan_t;

  typedef struct {
    bit        read;
    bit        flush;
    bit [63:0] data;
    bit [1:0]  flags;
    bit [8:0]  row;
    bit        last;
  } product_t;

  typedef struct {
    bit        valid;
    bit [63:0] data;
    bit [1:0]  flags;
  } forward_t;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic [1:0]   lane_id;
  logic         cmd_in_push;
  logic [255:0] cmd_in_data;
  logic         cmd_in_read;
  logic         cmd_in_write;
  logic         cmd_in_flush;
  logic [8:0]   cmd_in_column;
  logic         cmd_in_slice;
  logic [3:0]   cmd_in_mask;
  logic [8:0]   cmd_in_row;
  logic         cmd_in_last;
  logic         cmd_out_push;
  logic [255:0] cmd_out_data;
  logic         cmd_out_read;
  logic         cmd_out_write;
  logic         cmd_out_flush;
  logic [8:0]   cmd_out_column;
  logic         cmd_out_slice;
  logic [3:0]   cmd_out_mask;
  logic [8:0]   cmd_out_row;
  logic         cmd_out_last;
  logic         prod_in_valid;
  logic [63:0]  prod_in_data;
  logic [1:0]   prod_in_flags;
  logic         prod_fwd_valid;
  logic [63:0]  prod_fwd_data;
  logic [1:0]   prod_fwd_flags;
  logic         prod_out_valid;
  logic [63:0]  prod_out_data;
  logic [1:0]   prod_out_flags;
  logic         prod_out_flush;
  logic [8:0]   prod_out_row;
  logic         prod_out_last;

  spmv_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lane_id        (lane_id),
    .cmd_in_push    (cmd_in_push),
    .cmd_in_data    (cmd_in_data),
    .cmd_in_read    (cmd_in_read),
    .cmd_in_write   (cmd_in_write),
    .cmd_in_flush   (cmd_in_flush),
    .cmd_in_column  (cmd_in_column),
    .cmd_in_slice   (cmd_in_slice),
    .cmd_in_mask    (cmd_in_mask),
    .cmd_in_row     (cmd_in_row),
    .cmd_in_last    (cmd_in_last),
    .cmd_out_push   (cmd_out_push),
    .cmd_out_data   (cmd_out_data),
    .cmd_out_read   (cmd_out_read),
    .cmd_out_write  (cmd_out_write),
    .cmd_out_flush  (cmd_out_flush),
    .cmd_out_column (cmd_out_column),
    .cmd_out_slice  (cmd_out_slice),
    .cmd_out_mask   (cmd_out_mask),
    .cmd_out_row    (cmd_out_row),
    .cmd_out_last   (cmd_out_last),
    .prod_in_valid  (prod_in_valid),
    .prod_in_data   (prod_in_data),
    .prod_in_flags  (prod_in_flags),
    .prod_fwd_valid (prod_fwd_valid),
    .prod_fwd_data  (prod_fwd_data),
    .prod_fwd_flags (prod_fwd_flags),
    .prod_out_valid (prod_out_valid),
    .prod_out_data  (prod_out_data),
    .prod_out_flags (prod_out_flags),
    .prod_out_flush (prod_out_flush),
    .prod_out_row   (prod_out_row),
    .prod_out_last  (prod_out_last)
  );

  real period_ns;
  int seed;
  int lane;
  spmv_random random;

  // reference state
  bit [63:0] vector[2][512];
  bit        loaded[2][512];
  bit [63:0] fifo[$];
  plan_t     plans[$];
  product_t  in_flight[$];

  // what was driven, now and in the cycles before
  command_t command_now;
  command_t command_before;
  product_t expect_now;
  product_t expect_before;
  forward_t forward_now;
  forward_t forward_before;
  bit       reset_history[3];

  // outputs of the last sample, for the hold checks
  bit         have_previous;
  bit [255:0] previous_data;
  bit [8:0]   previous_column;
  bit         previous_slice;
  bit [3:0]   previous_mask;
  bit [8:0]   previous_row;
  bit         previous_last;
  bit [63:0]  previous_forward_data;
  bit [1:0]   previous_forward_flags;
  bit [63:0]  previous_product_data;
  bit [1:0]   previous_product_flags;
  bit [8:0]   previous_product_row;
  bit         previous_product_last;

  // traffic mix
  int read_percent;
  int push_percent;
  int write_percent;
  int flush_percent;
  int forward_percent;
  int own_lane_percent;
  bit hot;
  int hot_beat;
  int mix_left;

  // counts for the report
  longint cycle;
  bit     judging;
  int     errors;
  int     reads;
  int     active_reads;
  int     writes;
  int     flushes;
  int     pushes;
  int     forwards;
  int     ties;
  int     full_cycles;
  int     resets;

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

  // operands

  function automatic bit [63:0] normal_value(int spread);
    bit [63:0] value;
    value = random.next();
    value[62:52] = 11'(1023 + random.range(-spread, spread));
    return value;
  endfunction

  function automatic bit [63:0] vector_value();
    int choice;
    choice = random.range(0, 99);
    if (choice < 8)
      return SPECIAL_VALUES[random.range(0, 23)];
    if (choice < 16)
      return normal_value(1000);
    return normal_value(20);
  endfunction

  // An element whose lowest set mantissa bit meets that of the entry at the
  // rounding position, so that the product is exact at a tie or one place
  // below and nothing under it sets the sticky bit. Such an element has few
  // mantissa bits, and a wrong carry in a low column of the multiplier's tree
  // then changes the rounding.
  function automatic bit [63:0] tie_element(bit [63:0] entry);
    bit [52:0] mantissa;
    int lowest;
    int shift;
    bit [63:0] element;

    mantissa = {1'b1, entry[51:0]};
    lowest = 0;
    while (!mantissa[lowest])
      lowest++;
    shift = 51 - lowest;
    shift += random.range(0, 1);
    if (shift < 0)
      shift = 0;
    if (shift > 52)
      shift = 52;
    mantissa = 53'(random.next());
    mantissa[52] = 1;
    mantissa = (mantissa & ~((53'd1 << shift) - 53'd1)) | (53'd1 << shift);
    element = normal_value(20);
    element[51:0] = mantissa[51:0];
    return element;
  endfunction

  // an exponent that puts the product next to the overflow or the flush boundary
  function automatic bit [63:0] edge_element(bit [63:0] entry);
    bit [63:0] element;
    int exponent;

    element = random.next();
    if (random.chance(50))
      exponent = 2046 + 1023 - int'(entry[62:52]);
    else
      exponent = 1 + 1023 - int'(entry[62:52]);
    exponent += random.range(-1, 1);
    if (exponent < 1)
      exponent = 1;
    if (exponent > 2046)
      exponent = 2046;
    element[62:52] = 11'(exponent);
    if (random.chance(30))
      element[51:0] = '1;
    return element;
  endfunction

  function automatic bit [63:0] element_for(bit [63:0] entry, bit matched);
    int choice;
    bit normal_entry;

    normal_entry = entry[62:52] != 0 && entry[62:52] != 11'h7FF;
    choice = random.range(0, 99);
    if (matched && normal_entry && choice < 40) begin
      ties++;
      return tie_element(entry);
    end
    if (matched && normal_entry && choice < 55)
      return edge_element(entry);
    if (choice < 65)
      return SPECIAL_VALUES[random.range(0, 23)];
    return normal_value(20);
  endfunction

  // traffic

  function automatic void new_mix();
    int rates[6] = '{100, 90, 60, 30, 10, 0};
    read_percent = rates[random.range(0, 4)];
    push_percent = rates[random.range(0, 4)];
    write_percent = 0;
    if (random.chance(30))
      write_percent = random.range(1, 25);
    flush_percent = 0;
    if (random.chance(40))
      flush_percent = random.range(1, 20);
    forward_percent = rates[random.range(0, 5)];
    own_lane_percent = 85;
    if (random.chance(20))
      own_lane_percent = 30;
    hot = random.chance(25);
    hot_beat = random.range(0, 127);
    mix_left = random.range(10, 200);
  endfunction

  function automatic command_t random_command();
    command_t c;
    c.push = 0;
    c.read = 0;
    c.write = 0;
    c.flush = 0;
    c.data = random.bits256();
    c.column = 9'(random.next());
    c.slice = 1'(random.next());
    c.mask = 4'(random.next());
    c.row = 9'(random.next());
    c.last = 1'(random.next());
    return c;
  endfunction

  function automatic int beat_of_column(int column);
    int beat;
    beat = column / 4;
    if (hot)
      beat = hot_beat + random.range(0, 1);
    return beat % 128;
  endfunction

  function automatic plan_t new_plan();
    plan_t p;
    int column;

    column = random.range(0, 511);
    if (random.chance(10))
      column = random.range(504, 511);
    if (hot)
      column = 4 * beat_of_column(column) + random.range(0, 3);
    p.column = 9'(column);
    p.slice = 1'(random.range(0, 1));
    p.mask = 4'(random.next());
    p.mask[lane] = random.chance(own_lane_percent);
    if (column + lane > 511 || !loaded[p.slice][column + lane])
      p.mask[lane] = 0;
    p.row = 9'(random.next());
    p.last = 1'(random.next());
    return p;
  endfunction

  // slot effects on the reference, in slot order
  function automatic product_t issue(ref command_t c);
    product_t e;
    plan_t p;
    bit [63:0] element;
    bit [63:0] entry;
    int column;
    bit invalid;
    bit overflow;

    e.read = c.read;
    e.flush = c.flush;
    e.data = '0;
    e.flags = '0;
    e.row = '0;
    e.last = 0;

    if (c.read) begin
      element = fifo.pop_front();
      p = plans.pop_front();
      c.column = p.column;
      c.slice = p.slice;
      c.mask = p.mask;
      c.row = p.row;
      c.last = p.last;
      e.row = p.row;
      e.last = p.last;
      reads++;
      if (p.mask[lane]) begin
        column = int'(p.column) + lane;
        if (column > 511 || !loaded[p.slice][column])
          fail($sformatf("bench reads column %0d of slice %0d, which is not loaded", column, p.slice));
        entry = vector[p.slice][column];
        e.data = fp64_mul(element, entry, invalid, overflow);
        e.flags = {overflow, invalid};
        active_reads++;
      end
    end

    if (c.write) begin
      for (int k = 0; k < 4; k++) begin
        vector[c.slice][4 * int'(c.column[8:2]) + k] = c.data[64*k +: 64];
        loaded[c.slice][4 * int'(c.column[8:2]) + k] = 1;
      end
      writes++;
    end

    if (c.flush)
      flushes++;

    if (c.push) begin
      p = new_plan();
      column = int'(p.column) + lane;
      entry = 0;
      if (column <= 511)
        entry = vector[p.slice][column];
      c.data[64*lane +: 64] = element_for(entry, p.mask[lane]);
      fifo.push_back(c.data[64*lane +: 64]);
      plans.push_back(p);
      pushes++;
    end
    return e;
  endfunction

  function automatic command_t traffic_command();
    command_t c;

    if (mix_left == 0)
      new_mix();
    mix_left--;

    c = random_command();
    if (fifo.size() > 0 && random.chance(read_percent))
      c.read = 1;
    else if (random.chance(write_percent))
      c.write = 1;
    else if (random.chance(flush_percent))
      c.flush = 1;
    if (c.write) begin
      c.column = 9'(4 * beat_of_column(random.range(0, 511)) + random.range(0, 3));
      for (int k = 0; k < 4; k++)
        c.data[64*k +: 64] = vector_value();
    end
    if (fifo.size() == DEPTH)
      full_cycles++;
    if (!c.write && fifo.size() < DEPTH && random.chance(push_percent))
      c.push = 1;
    return c;
  endfunction

  // slots that the lane must ignore, because it is in reset
  function automatic command_t junk_command();
    command_t c;
    int choice;
    c = random_command();
    choice = random.range(0, 3);
    c.read = choice == 0;
    c.write = choice == 1;
    c.flush = choice == 2;
    c.push = !c.write && random.chance(50);
    return c;
  endfunction

  function automatic forward_t next_forward(int percent);
    forward_t f;
    f.valid = random.chance(percent);
    f.data = random.next();
    f.flags = 2'(random.next());
    if (f.valid)
      forwards++;
    return f;
  endfunction

  function automatic product_t no_product();
    product_t e;
    e.read = 0;
    e.flush = 0;
    e.data = '0;
    e.flags = '0;
    e.row = '0;
    e.last = 0;
    return e;
  endfunction

  // drive a quarter period after the edge

  function automatic void drive(command_t c, product_t e, forward_t f, bit reset_level);
    command_before = command_now;
    expect_before = expect_now;
    forward_before = forward_now;
    command_now = c;
    expect_now = e;
    forward_now = f;
    reset_history[2] = reset_history[1];
    reset_history[1] = reset_history[0];
    reset_history[0] = reset_level;

    rst_n = reset_level;
    cmd_in_push = c.push;
    cmd_in_data = c.data;
    cmd_in_read = c.read;
    cmd_in_write = c.write;
    cmd_in_flush = c.flush;
    cmd_in_column = c.column;
    cmd_in_slice = c.slice;
    cmd_in_mask = c.mask;
    cmd_in_row = c.row;
    cmd_in_last = c.last;
    prod_in_valid = f.valid;
    prod_in_data = f.data;
    prod_in_flags = f.flags;
  endfunction

  // sample a quarter period before the edge

  function automatic void check_copy(bit taken);
    bit expect_push;
    bit expect_read;
    bit expect_write;
    bit expect_flush;

    expect_push = taken && command_before.push;
    expect_read = taken && command_before.read;
    expect_write = taken && command_before.write;
    expect_flush = taken && command_before.flush;
    if ({cmd_out_push, cmd_out_read, cmd_out_write, cmd_out_flush} !== {expect_push, expect_read, expect_write, expect_flush})
      fail($sformatf("cmd_out push/read/write/flush %b%b%b%b, expected %b%b%b%b", cmd_out_push, cmd_out_read,
                     cmd_out_write, cmd_out_flush, expect_push, expect_read, expect_write, expect_flush));

    if ((expect_push || expect_write) && cmd_out_data !== command_before.data)
      fail($sformatf("cmd_out_data %h, expected %h", cmd_out_data, command_before.data));
    if ((expect_read || expect_write) && {cmd_out_column, cmd_out_slice} !== {command_before.column, command_before.slice})
      fail($sformatf("cmd_out_column %0d slice %0d, expected %0d slice %0d", cmd_out_column, cmd_out_slice,
                     command_before.column, command_before.slice));
    if (expect_read && {cmd_out_mask, cmd_out_row, cmd_out_last} !== {command_before.mask, command_before.row, command_before.last})
      fail($sformatf("cmd_out_mask %b row %0d last %b, expected %b row %0d last %b", cmd_out_mask, cmd_out_row,
                     cmd_out_last, command_before.mask, command_before.row, command_before.last));

    // The copy registers load only with a slot that uses them, so they hold
    // between slots. An output counts in every cycle, valid or not.
    if (have_previous && !command_before.read && !command_before.write &&
        {cmd_out_column, cmd_out_slice, cmd_out_mask, cmd_out_row, cmd_out_last} !==
        {previous_column, previous_slice, previous_mask, previous_row, previous_last})
      fail($sformatf("cmd_out column %0d slice %0d mask %b row %0d last %b changed without a read or write slot",
                     cmd_out_column, cmd_out_slice, cmd_out_mask, cmd_out_row, cmd_out_last));
    if (have_previous && !command_before.push && !command_before.write && cmd_out_data !== previous_data)
      fail("cmd_out_data changed without a push or write slot");
  endfunction

  function automatic void check_forward(bit taken);
    bit expect_valid;

    expect_valid = taken && forward_before.valid;
    if (prod_fwd_valid !== expect_valid)
      fail($sformatf("prod_fwd_valid %b, expected %b", prod_fwd_valid, expect_valid));
    if (expect_valid && {prod_fwd_data, prod_fwd_flags} !== {forward_before.data, forward_before.flags})
      fail($sformatf("prod_fwd_data %h flags %b, expected %h flags %b", prod_fwd_data, prod_fwd_flags,
                     forward_before.data, forward_before.flags));
    if (have_previous && !forward_before.valid && {prod_fwd_data, prod_fwd_flags} !== {previous_forward_data, previous_forward_flags})
      fail("prod_fwd_data or prod_fwd_flags changed without prod_in_valid");
  endfunction

  function automatic void check_product(bit taken);
    product_t e;

    e = no_product();
    if (!taken) begin
      in_flight.delete();
    end else begin
      in_flight.push_back(expect_before);
      if (in_flight.size() == LATENCY)
        e = in_flight.pop_front();
    end

    if ({prod_out_valid, prod_out_flush} !== {e.read, e.flush}) begin
      fail($sformatf("prod_out_valid %b prod_out_flush %b, expected %b %b", prod_out_valid, prod_out_flush, e.read, e.flush));
    end else if (e.read && {prod_out_data, prod_out_flags, prod_out_row, prod_out_last} !== {e.data, e.flags, e.row, e.last}) begin
      fail($sformatf("product %h flags %b row %0d last %b, expected %h flags %b row %0d last %b", prod_out_data,
                     prod_out_flags, prod_out_row, prod_out_last, e.data, e.flags, e.row, e.last));
    end

    // the stage that a reset clears may still load its data at that edge
    if (have_previous && taken && !prod_out_valid && !prod_out_flush &&
        {prod_out_data, prod_out_flags, prod_out_row, prod_out_last} !==
        {previous_product_data, previous_product_flags, previous_product_row, previous_product_last})
      fail("prod_out data, flags, row or last changed without prod_out_valid or prod_out_flush");
  endfunction

  function automatic void sample();
    bit taken;

    if (!judging)
      return;

    // The lane registers rst_n once more, so a slot is taken when rst_n was
    // high in the cycle before it as well.
    taken = reset_history[2];

    if ($isunknown({cmd_out_push, cmd_out_read, cmd_out_write, cmd_out_flush, prod_fwd_valid, prod_out_valid, prod_out_flush}))
      fail("unknown control output after reset");
    check_copy(taken);
    check_forward(taken);
    check_product(taken);

    have_previous = 1;
    previous_data = cmd_out_data;
    previous_column = cmd_out_column;
    previous_slice = cmd_out_slice;
    previous_mask = cmd_out_mask;
    previous_row = cmd_out_row;
    previous_last = cmd_out_last;
    previous_forward_data = prod_fwd_data;
    previous_forward_flags = prod_fwd_flags;
    previous_product_data = prod_out_data;
    previous_product_flags = prod_out_flags;
    previous_product_row = prod_out_row;
    previous_product_last = prod_out_last;
  endfunction

  // cycles

  task automatic step(command_t c, product_t e, forward_t f, bit reset_level);
    drive(c, e, f, reset_level);
    #(0.5 * period_ns);
    sample();
    @(posedge clk);
    cycle++;
    #(0.25 * period_ns);
  endtask

  task automatic traffic(int count);
    command_t c;
    product_t e;
    repeat (count) begin
      c = traffic_command();
      e = issue(c);
      step(c, e, next_forward(forward_percent), 1);
    end
  endtask

  task automatic idle(int count);
    command_t c;
    repeat (count) begin
      c = random_command();
      step(c, no_product(), next_forward(forward_percent), 1);
    end
  endtask

  // both slices, with pushes in the gaps
  task automatic load_slices();
    command_t c;
    product_t e;
    for (int beat = 0; beat < 256; beat++) begin
      if (random.chance(20)) begin
        c = random_command();
        c.push = fifo.size() < DEPTH;
        e = issue(c);
        step(c, e, next_forward(forward_percent), 1);
      end
      c = random_command();
      c.write = 1;
      c.slice = 1'(beat / 128);
      c.column = 9'(4 * (beat % 128) + random.range(0, 3));
      for (int k = 0; k < 4; k++)
        c.data[64*k +: 64] = vector_value();
      e = issue(c);
      step(c, e, next_forward(forward_percent), 1);
    end
  endtask

  // rst_n falls with reads in flight and stays low for low_cycles, while
  // slots and products that the lane must drop are offered. The first cycle
  // after rst_n rises carries a real slot.
  task automatic reset_lane(int low_cycles, command_t first);
    product_t e;

    resets++;
    fifo.delete();
    plans.delete();
    foreach (loaded[s, k])
      loaded[s][k] = 0;

    step(random_command(), no_product(), next_forward(0), 0);
    repeat (low_cycles - 1)
      step(junk_command(), no_product(), next_forward(60), 0);
    step(random_command(), no_product(), next_forward(0), 1);
    e = issue(first);
    step(first, e, next_forward(forward_percent), 1);
  endtask

  task automatic power_up();
    #(0.1 * period_ns);
    rst_n = 0;
    @(posedge clk);
    #(0.25 * period_ns);
    repeat (3)
      step(random_command(), no_product(), next_forward(0), 0);
    judging = 1;
    repeat (3)
      step(junk_command(), no_product(), next_forward(50), 0);
    step(random_command(), no_product(), next_forward(0), 1);
  endtask

  task automatic run_lane();
    command_t first;

    new_mix();
    load_slices();
    traffic(2500);

    first = random_command();
    first.write = 1;
    reset_lane(random.range(2, 4), first);
    load_slices();
    traffic(1500);

    first = random_command();
    first.push = 1;
    first.flush = 1;
    reset_lane(random.range(10, 14), first);
    load_slices();
    traffic(1500);
    idle(LATENCY + 4);
  endtask

  // Every variable is set here, so that no start value can matter.
  initial begin
    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    cmd_in_push = 0;
    cmd_in_data = '0;
    cmd_in_read = 0;
    cmd_in_write = 0;
    cmd_in_flush = 0;
    cmd_in_column = '0;
    cmd_in_slice = 0;
    cmd_in_mask = '0;
    cmd_in_row = '0;
    cmd_in_last = 0;
    prod_in_valid = 0;
    prod_in_data = '0;
    prod_in_flags = '0;

    foreach (vector[s, k])
      vector[s][k] = '0;
    foreach (loaded[s, k])
      loaded[s][k] = 0;
    reset_history = '{default: 0};
    have_previous = 0;
    cycle = 0;
    judging = 0;
    errors = 0;
    reads = 0;
    active_reads = 0;
    writes = 0;
    flushes = 0;
    pushes = 0;
    forwards = 0;
    ties = 0;
    full_cycles = 0;
    resets = 0;

    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    lane = 0;
    void'($value$plusargs("lane=%d", lane));
    lane_id = 2'(lane);
    random = new(64'(seed) * 1000003 + 64'(lane) * 7919 + 64'd17);
    command_now = random_command();
    command_before = command_now;
    expect_now = no_product();
    expect_before = expect_now;
    forward_now = next_forward(0);
    forward_before = forward_now;
    $display("lane %0d, seed %0d, clock period %0.3f ns", lane, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    power_up();
    run_lane();

    $display("%0d cycles: %0d pushes, %0d read slots (%0d products of this lane, %0d near a tie), %0d write slots, %0d flush slots",
             cycle, pushes, reads, active_reads, ties, writes, flushes);
    $display("%0d forwarded products, %0d cycles with a full element FIFO, %0d resets", forwards, full_cycles, resets);
    if (full_cycles == 0)
      fail("case not reached: the element FIFO was never full");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    fail("simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
