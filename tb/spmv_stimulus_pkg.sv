package spmv_stimulus_pkg;

  // A window is timed between the handshakes of descriptors first and last at
  // s_desc. Its runs are ideal cycles long without a bubble, and allowed is the
  // bound that the run checks. A baseline names another window that the
  // measured count must not exceed.
  typedef struct {
    string name;
    int first;
    int last;
    int ideal;
    int allowed;
    int baseline;
  } window_t;

  // Every draw stands in a statement of its own, outside ?: and apart from any
  // other draw, because simulators evaluate operands in different orders and one
  // of them evaluates both arms of ?:. The stimulus is then the same in each.
  class spmv_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int range(int low, int high);
      bit [63:0] draw;
      bit [63:0] span;
      draw = next();
      span = 64'(high - low + 1);
      return low + int'(draw % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [127:0] bits128();
      bit [127:0] word;
      word[63:0] = next();
      word[127:64] = next();
      return word;
    endfunction

    function bit [255:0] bits256();
      bit [255:0] word;
      word[127:0] = bits128();
      word[255:128] = bits128();
      return word;
    endfunction
  endclass

  localparam bit [63:0] SPECIAL_VALUES[24] = '{
    64'h0000000000000000,
    64'h8000000000000000,
    64'h7FF0000000000000,
    64'hFFF0000000000000,
    64'h7FF8000000000000,
    64'hFFF8000000000123,
    64'h7FF0000000000001,
    64'hFFF4000000000000,
    64'h0000000000000001,
    64'h800FFFFFFFFFFFFF,
    64'h0010000000000000,
    64'h8010000000000000,
    64'h0010000000000001,
    64'h7FEFFFFFFFFFFFFF,
    64'hFFEFFFFFFFFFFFFF,
    64'h3FF0000000000000,
    64'hBFF0000000000000,
    64'h3FEFFFFFFFFFFFFE,
    64'h1A70000000000000,
    64'hE570000000000000,
    64'h2000000000000000,
    64'h5FF0000000000000,
    64'h0018000000000000,
    64'h4000000000000000
  };

  class spmv_stimulus;
    spmv_random random;
    bit [127:0] descriptors[$];
    bit [255:0] beats[$];
    bit [63:0] pending[$];
    window_t windows[$];
    int holds[$];

    bit scramble;
    int special_percent;
    int spread;
    int filler_nan_percent;

    function new(spmv_random source);
      random = source;
      scramble = 0;
      special_percent = 0;
      spread = 12;
      filler_nan_percent = 25;
    endfunction

    // values

    function bit [63:0] normal_value();
      bit [63:0] value;
      value = random.next();
      value[62:52] = 11'(1023 + random.range(-spread, spread));
      return value;
    endfunction

    function bit [63:0] special_value();
      return SPECIAL_VALUES[random.range(0, 23)];
    endfunction

    function bit [63:0] value();
      if (random.chance(special_percent))
        return special_value();
      return normal_value();
    endfunction

    // Ignored elements carry signaling NaNs now and then, so that one which is
    // wrongly multiplied shows in the invalid flag.
    function bit [63:0] filler();
      if (random.chance(filler_nan_percent))
        return 64'h7FF0000000000001 | (random.next() & 64'h8003FFFFFFFFFFFF);
      return random.next();
    endfunction

    // value stream

    function void push_element(bit [63:0] element);
      pending.push_back(element);
      if (pending.size() == 4)
        emit_beat();
    endfunction

    function void emit_beat();
      bit [255:0] beat;
      while (pending.size() < 4)
        pending.push_back(filler());
      for (int k = 0; k < 4; k++)
        beat[64*k +: 64] = pending[k];
      beats.push_back(beat);
      pending.delete();
    endfunction

    function void align();
      if (pending.size() > 0)
        emit_beat();
    endfunction

    function void finish();
      align();
    endfunction

    // descriptors

    function bit [127:0] noise();
      if (scramble)
        return random.bits128();
      return '0;
    endfunction

    function int next_index();
      return descriptors.size();
    endfunction

    function void block(bit target);
      bit [127:0] word;
      word = noise();
      word[3:0] = 4'd2;
      word[4] = target;
      descriptors.push_back(word);
      align();
    endfunction

    function void rowblock(int count_m1, bit [31:0] base);
      bit [127:0] word;
      word = noise();
      word[3:0] = 4'd3;
      word[12:4] = 9'(count_m1);
      word[63:32] = base;
      descriptors.push_back(word);
    endfunction

    function void flush();
      bit [127:0] word;
      word = noise();
      word[3:0] = 4'd5;
      descriptors.push_back(word);
    endfunction

    function void unknown(int kind);
      bit [127:0] word;
      word = random.bits128();
      word[3:0] = 4'(kind);
      descriptors.push_back(word);
    endfunction

    function void vload_values(bit target, bit [63:0] entries[$]);
      bit [127:0] word;
      word = noise();
      word[3:0] = 4'd4;
      word[4] = target;
      word[11:5] = 7'(entries.size() / 4 - 1);
      descriptors.push_back(word);
      align();
      foreach (entries[i])
        push_element(entries[i]);
    endfunction

    function void vload(bit target, int count);
      bit [63:0] entries[$];
      repeat (4 * count)
        entries.push_back(value());
      vload_values(target, entries);
    endfunction

    function void run_values(int row, int start, bit row_end, bit [63:0] elements[$]);
      bit [127:0] word;
      word = noise();
      word[3:0] = 4'd1;
      word[12:4] = 9'(row);
      word[21:13] = 9'(start);
      word[30:22] = 9'(elements.size() - 1);
      word[31] = row_end;
      descriptors.push_back(word);
      foreach (elements[i])
        push_element(elements[i]);
    endfunction

    function void run(int row, int start, int length, bit row_end);
      bit [63:0] elements[$];
      repeat (length)
        elements.push_back(value());
      run_values(row, start, row_end, elements);
    endfunction

    // run at a random start that fits the block
    function void run_anywhere(int row, int length, bit row_end);
      run(row, random.range(0, 512 - length), length, row_end);
    endfunction

    function void window(string name, int first, int last, int ideal, int allowed, int baseline = -1);
      windows.push_back('{name, first, last, ideal, allowed, baseline});
    endfunction
  endclass

  function automatic int groups_of(int length);
    return (length + 3) / 4;
  endfunction

  // sustained workload

  // Every block repeats one pattern of eight runs over two rising rows, and the
  // last row of a block stays open into the next block as in a banded matrix.
  function automatic void build_workload(spmv_stimulus s);
    int lengths[8] = '{1, 3, 4, 5, 8, 13, 2, 16};
    int pattern_cycles;
    int first;
    int row;
    int column;
    bit row_end;

    pattern_cycles = 0;
    foreach (lengths[i])
      pattern_cycles += groups_of(lengths[i]);

    s.spread = 8;
    s.vload(0, 128);
    s.vload(1, 128);

    for (int rowblock = 0; rowblock < 2; rowblock++) begin
      s.rowblock(511, 32'h0004_0000 + 512 * rowblock);
      for (int block = 0; block < 3; block++) begin
        s.block(1'(block));
        for (int pattern = 0; pattern < 64; pattern++) begin
          if (pattern == 16)
            first = s.next_index();
          if (pattern == 48)
            s.window($sformatf("rowblock %0d block %0d", rowblock, block), first, s.next_index(), 32 * pattern_cycles, 32 * pattern_cycles);
          for (int half = 0; half < 2; half++) begin
            row = 127 * block + 2 * pattern + half;
            column = s.random.range(0, 400);
            for (int k = 0; k < 4; k++) begin
              row_end = k == 3 && !(block < 2 && pattern == 63 && half == 1);
              s.run(row, column, lengths[4*half + k], row_end);
              column += lengths[4*half + k] + s.random.range(0, 3);
            end
          end
        end
      end
      s.flush();
    end
  endfunction

  // random traffic

  function automatic void build_random(spmv_stimulus s, int events);
    bit target;
    int start;
    int other;
    int row_count;
    int row;
    bit open;
    int length;
    int choice;

    s.scramble = 1;
    s.special_percent = 3;
    s.vload(0, 128);
    s.vload(1, 128);
    row_count = 512;
    row = 0;
    open = 0;

    repeat (events) begin
      choice = s.random.range(0, 999);
      if (choice < 760) begin
        if (!open || s.random.chance(3)) begin
          if (s.random.chance(70))
            row = (row + s.random.range(0, 3)) % row_count;
          else
            row = s.random.range(0, row_count - 1);
        end
        case (s.random.range(0, 9))
          0: length = s.random.range(17, 512);
          1, 2: length = s.random.range(9, 16);
          default: length = s.random.range(1, 8);
        endcase
        open = s.random.chance(35);
        s.run_anywhere(row, length, !open);
      end else if (choice < 820) begin
        s.block(1'(s.random.range(0, 1)));
      end else if (choice < 850) begin
        target = 1'(s.random.range(0, 1));
        if (s.random.chance(20))
          length = s.random.range(1, 128);
        else
          length = s.random.range(1, 6);
        s.vload(target, length);
      end else if (choice < 880) begin
        case (s.random.range(0, 3))
          0: row_count = 512;
          1: row_count = s.random.range(1, 8);
          default: row_count = s.random.range(1, 512);
        endcase
        s.rowblock(row_count - 1, 32'(s.random.next()));
        row = s.random.range(0, row_count - 1);
        open = 0;
      end else if (choice < 950) begin
        s.flush();
        open = 0;
      end else if (choice < 965) begin
        other = s.random.range(0, 511);
        start = s.random.range(500, 511);
        length = s.random.range(13, 40);
        s.run(other, start, length, s.random.chance(50));
      end else if (choice < 980) begin
        other = s.random.range(row_count, row_count + 20) % 512;
        start = s.random.range(0, 300);
        length = s.random.range(1, 9);
        s.run(other, start, length, s.random.chance(50));
      end else begin
        if (s.random.chance(20))
          s.unknown(0);
        else
          s.unknown(s.random.range(6, 15));
      end
    end
    s.flush();
  endfunction

  // every beat through a drain with the sink stalling

  function automatic void build_backpressure(spmv_stimulus s);
    int counts[8] = '{511, 0, 63, 4, 300, 1, 17, 255};
    int row;
    int count;

    s.vload(0, 128);
    s.vload(1, 128);
    for (int rowblock = 0; rowblock < 12; rowblock++) begin
      count = counts[rowblock % 8];
      s.rowblock(count, 32'(s.random.next()));
      s.block(1'(rowblock));
      for (int i = 0; i < 16; i++) begin
        row = s.random.range(0, count);
        s.run_anywhere(row, s.random.range(1, 12), 1);
      end
      s.flush();
      if (rowblock % 4 == 3)
        s.flush();
    end
  endfunction

  // dense packing across beats

  function automatic void build_packing(spmv_stimulus s);
    int start;
    int order[13];
    int swap;
    int other;
    int row;

    s.vload(0, 128);
    s.vload(1, 128);
    s.rowblock(511, 32'h0000_2000);
    s.block(0);

    s.run(0, 0, 1, 1);
    s.run(1, 0, 3, 1);
    s.run(2, 0, 5, 1);

    row = 3;
    for (int series = 0; series < 24; series++) begin
      foreach (order[i])
        order[i] = series == 1 ? 13 - i : i + 1;
      if (series > 1) begin
        foreach (order[i]) begin
          other = s.random.range(i, 12);
          swap = order[i];
          order[i] = order[other];
          order[other] = swap;
        end
      end
      if (series % 5 == 4)
        s.block(1'(s.random.range(0, 1)));
      if (series % 7 == 6)
        s.vload(1'(series), s.random.range(1, 3));
      foreach (order[i]) begin
        if (s.random.chance(75)) begin
          start = 4 * s.random.range(0, 100);
          s.run(row, start + s.random.range(0, 3), order[i], 1);
          row++;
        end else begin
          s.run(row, s.random.range(0, 200), order[i], 0);
        end
      end
      start = s.random.range(0, 400);
      s.run(row, start, s.random.range(1, 40), 1);
      row++;
    end
    s.flush();
  endfunction

  // vector loads among reads

  function automatic void build_vload_order(spmv_stimulus s);
    int start;
    int row;

    s.vload(0, 128);
    s.vload(1, 128);
    s.rowblock(127, 32'h0000_3000);
    s.block(0);

    s.run(0, 0, 1, 1);
    s.vload(0, 1);
    s.run(1, 0, 4, 1);

    s.run(2, 0, 1, 1);
    s.vload(1, 1);
    s.block(1);
    s.run(3, 0, 8, 1);
    s.block(0);

    row = 4;
    for (int column = 0; column < 8; column++) begin
      s.run(row, column, 4, 1);
      s.vload(0, 3);
      s.run(row + 1, column, 4, 1);
      row += 2;
    end

    s.block(1);
    s.run(row, 0, 32, 1);
    s.vload(1, 8);
    s.run(row + 1, 0, 48, 1);
    s.run(row + 2, 16, 24, 1);
    row += 3;

    for (int i = 0; i < 24; i++) begin
      start = s.random.range(0, 20);
      s.run(row, start, s.random.range(1, 9), 1);
      s.vload(1'(i / 3), s.random.range(1, 5));
      if (i % 6 == 5)
        s.block(1'(s.random.range(0, 1)));
      row++;
    end

    // A VLOAD between two runs of one block ends the packing, so the last
    // beat before it is partly ignored and the next run starts a new beat.
    s.block(0);
    s.run(row, 40, 6, 1);
    s.vload(1, 1);
    s.run(row + 1, 40, 2, 1);

    s.block(0);
    s.run(row + 2, 60, 8, 1);
    s.vload(1, 1);
    s.run(row + 3, 60, 2, 1);

    s.block(0);
    s.run(row + 4, 80, 6, 0);
    s.vload(1, 1);
    s.run(row + 4, 86, 2, 1);
    row += 5;

    s.block(0);
    s.run(row, 0, 8, 0);
    s.vload(0, 2);
    s.run(row, 0, 8, 0);
    s.vload(1, 2);
    s.block(1);
    s.run(row, 2, 9, 1);
    s.flush();
  endfunction

  // flushes, empty row-blocks and traffic during a drain

  function automatic void build_flush(spmv_stimulus s);
    int counts[10] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 511};

    s.scramble = 1;
    s.vload(0, 128);
    s.vload(1, 128);

    foreach (counts[i]) begin
      s.rowblock(counts[i], 32'(s.random.next()));
      s.flush();
    end
    s.flush();
    s.flush();
    s.flush();

    s.rowblock(9, 32'h0000_5000);
    s.block(0);
    for (int row = 0; row < 10; row++)
      s.run_anywhere(row, s.random.range(1, 9), 1);
    s.flush();
    s.rowblock(3, 32'h0000_5200);
    s.flush();

    s.rowblock(511, 32'h0000_6000);
    for (int row = 0; row < 40; row++)
      s.run_anywhere(row * 12, s.random.range(1, 12), 1);
    s.holds.push_back(s.next_index());
    s.flush();
    for (int row = 0; row < 8; row++)
      s.run_anywhere(row * 3, s.random.range(1, 12), 1);
    s.rowblock(99, 32'h0000_6200);
    for (int row = 0; row < 8; row++)
      s.run_anywhere(row * 5, s.random.range(1, 12), 1);
    s.holds.push_back(s.next_index());
    s.flush();
    s.rowblock(63, 32'h0000_6400);
    s.flush();

    s.rowblock(63, 32'h0000_7000);
    s.block(0);
    for (int row = 0; row < 64; row += 3)
      s.run_anywhere(row, s.random.range(1, 12), 1);
    s.holds.push_back(s.next_index());
    s.flush();
    s.vload(1, 4);
    s.block(1);
    s.unknown(9);
    for (int row = 0; row < 8; row++)
      s.run(row, 2 * row, 4, 1);
    s.flush();

    // Error flags go to the next FLUSH in descriptor order. The first unknown
    // kind and bad RUN come during a drain of 129 beats held by the sink, the
    // second pair after the next drain, behind a RUN that waits for its end.
    s.rowblock(511, 32'h0000_7400);
    s.block(0);
    for (int row = 0; row < 8; row++)
      s.run_anywhere(64 * row, s.random.range(1, 12), 1);
    s.holds.push_back(s.next_index());
    s.flush();
    s.unknown(12);
    s.run(7, 500, 20, 1);
    s.run_anywhere(9, 5, 1);
    s.flush();
    s.run_anywhere(11, 5, 1);
    s.unknown(14);
    s.run(13, 500, 20, 1);
    s.flush();

    // no padding at a FLUSH or ROWBLOCK
    s.rowblock(7, 32'h0000_8000);
    s.block(0);
    s.run(0, 0, 1, 1);
    s.flush();
    s.run(1, 4, 2, 1);
    s.rowblock(5, 32'h0000_8100);
    s.run(2, 8, 3, 1);
    s.flush();
    s.run(3, 12, 6, 1);
    s.flush();
    s.flush();

    // rows written past the row count of a later ROWBLOCK read +0
    s.rowblock(511, 32'h0000_9000);
    for (int row = 0; row < 12; row++)
      s.run_anywhere(row, s.random.range(1, 6), 1);
    s.rowblock(4, 32'h0000_9100);
    s.run_anywhere(1, 3, 1);
    s.flush();
    s.rowblock(511, 32'h0000_9200);
    s.flush();
  endfunction

  // rows closed again and rows across blocks

  function automatic void build_reclose(spmv_stimulus s);
    int first;
    int row;
    int periods;
    int span_cycles;

    s.vload(0, 128);
    s.vload(1, 128);
    periods = 32;

    // banded blocks with and without a row open across each BLOCK
    s.rowblock(511, 32'h0001_0000);
    for (int span = 0; span < 2; span++) begin
      for (int period = 0; period < 44; period++) begin
        if (period == 8)
          first = s.next_index();
        if (period == 8 + periods) begin
          span_cycles = periods * 12;
          s.window(span ? "banded, row across BLOCK" : "banded, rows closed in block", first, s.next_index(),
                   span_cycles, span_cycles + periods * 2, span ? s.windows.size() - 1 : -1);
        end
        row = span ? 2 * period + 200 : 3 * period;
        s.block(0);
        s.run_anywhere(row, 13, !span);
        s.block(1);
        if (span) begin
          s.run_anywhere(row, 13, 1);
          s.run_anywhere(row + 1, 13, 1);
        end else begin
          s.run_anywhere(row + 1, 13, 1);
          s.run_anywhere(row + 2, 13, 1);
        end
      end
    end
    s.flush();

    // one row closed again 1 to 4 cycles later, or 2 groups later in one run
    for (int distance = 1; distance <= 5; distance++) begin
      s.rowblock(511, 32'h0002_0000 + 1024 * distance);
      s.block(1'(distance));
      for (int period = 0; period < 44; period++) begin
        if (period == 8)
          first = s.next_index();
        if (period == 8 + periods) begin
          int ideal;
          ideal = periods * (distance == 5 ? 7 : distance + 5);
          s.window(distance == 5 ? "close again 2 groups later in one run" : $sformatf("close again %0d cycles later", distance),
                   first, s.next_index(), ideal, (distance <= 2 || distance == 5) ? ideal + 2 * periods : ideal);
        end
        row = 6 * period;
        if (distance == 5) begin
          s.run_anywhere(row, 1, 1);
          s.run_anywhere(row, 5, 1);
        end else begin
          s.run_anywhere(row, 1, 1);
          for (int other = 1; other < distance; other++)
            s.run_anywhere(row + other, 1, 1);
          s.run_anywhere(row, 1, 1);
        end
        s.run_anywhere(row + 5, 13, 1);
      end
      s.flush();
    end

    // bursts of closes of one row
    s.rowblock(63, 32'h0003_0000);
    s.block(0);
    for (int burst = 0; burst < 24; burst++) begin
      row = s.random.range(0, 63);
      repeat (s.random.range(2, 5)) begin
        if (s.random.chance(30))
          s.block(1'(s.random.range(0, 1)));
        s.run_anywhere(row, s.random.range(1, 12), 1);
      end
      if (s.random.chance(50))
        s.run_anywhere((row + 7) % 64, s.random.range(1, 4), 1);
    end
    s.flush();
  endfunction

  // malformed descriptors among good ones

  function automatic void build_malformed(spmv_stimulus s);
    bit [63:0] minus_zero[$];
    bit [63:0] ones[$];
    int groups[5] = '{1, 2, 3, 4, 3};

    s.scramble = 1;
    s.vload(0, 128);
    s.vload(1, 128);

    // run_range
    s.rowblock(63, 32'h1000_0000);
    s.block(0);
    s.run(0, 0, 4, 1);
    s.run(1, 500, 13, 1);
    s.run(2, 511, 1, 1);
    s.run(3, 0, 512, 1);
    s.run(4, 1, 512, 1);
    s.run(5, 505, 7, 1);
    s.run(6, 506, 7, 0);
    s.flush();

    // run_row
    s.rowblock(15, 32'h1000_1000);
    s.run(15, 8, 6, 1);
    s.run(16, 8, 6, 1);
    s.run(511, 0, 3, 1);
    s.run(14, 0, 9, 1);
    s.flush();

    // both at once, and malformed runs while a row is open
    s.rowblock(31, 32'h1000_2000);
    s.run(7, 0, 8, 0);
    s.run(40, 509, 5, 1);
    s.run(8, 510, 9, 1);
    s.run(33, 0, 4, 1);
    s.run(7, 16, 8, 1);
    s.flush();

    // row change without row end
    s.rowblock(63, 32'h1000_3000);
    for (int row = 0; row < 8; row++)
      s.run_anywhere(row, s.random.range(1, 16), 0);
    s.run_anywhere(8, 4, 1);
    s.flush();

    // FLUSH with a row open
    s.rowblock(63, 32'h1000_4000);
    s.run_anywhere(9, 10, 1);
    s.run_anywhere(10, 10, 0);
    s.flush();

    // ROWBLOCK with a row open
    s.rowblock(63, 32'h1000_5000);
    s.run_anywhere(11, 6, 0);
    s.rowblock(127, 32'h1000_6000);
    s.run_anywhere(12, 6, 1);
    s.flush();

    // unknown kinds carry no values
    s.rowblock(63, 32'h1000_7000);
    s.run_anywhere(13, 5, 1);
    s.unknown(0);
    s.run_anywhere(14, 5, 1);
    for (int kind = 6; kind < 16; kind++) begin
      s.unknown(kind);
      s.run_anywhere(15 + kind, 3, 1);
    end
    s.flush();
    s.unknown(11);
    s.rowblock(3, 32'h1000_8000);
    s.flush();
    s.flush();

    // The empty group that closes a row takes its place in the partial sums.
    // Each case first leaves -0 stored in row 1 and then opens it with three or
    // more groups of -0, so that a missing empty group gives -0 instead of +0.
    repeat (16)
      ones.push_back(64'h3FF0000000000000);
    s.vload_values(1, ones);
    s.block(1);
    s.rowblock(15, 32'h1000_9000);
    repeat (16)
      minus_zero.push_back(64'h8000000000000000);
    foreach (groups[i]) begin
      s.run_values(1, 0, 1, '{64'h0018000000000000});
      s.run_values(1, 0, 1, '{64'h8020000000000000});
      s.run_values(1, 0, 0, minus_zero[0:4*groups[i]-1]);
      if (i == 4)
        s.flush();
      else
        s.run(2 + i, 0, 4, 1);
    end
    s.block(0);
  endfunction

  // signed zeros, infinities, NaNs, subnormals, overflow and the flush boundary

  function automatic void build_fp_special(spmv_stimulus s);
    int start;
    bit [63:0] ones[$];
    bit [63:0] entries[$];
    bit [63:0] values[$];

    s.scramble = 1;
    repeat (512)
      ones.push_back(64'h3FF0000000000000);
    foreach (SPECIAL_VALUES[i])
      ones[i] = SPECIAL_VALUES[i];
    ones[511] = 64'h3FFA53BDF4C9D1A9;
    s.vload_values(0, ones);
    s.special_percent = 30;
    s.vload(1, 128);
    s.block(0);

    // signed zeros and exact cancellation
    s.rowblock(15, 32'h2000_0000);
    s.run_values(0, 24, 1, '{64'h8000000000000000, 64'h8000000000000000, 64'h8000000000000000, 64'h8000000000000000});
    s.run_values(1, 0, 1, '{64'h3FF0000000000000, 64'h3FF0000000000000});
    s.run_values(2, 24, 1, '{64'h4000000000000000, 64'hC000000000000000, 64'h3FF8000000000000, 64'hBFF8000000000000});
    s.run_values(3, 24, 1, '{64'h4000000000000000, 64'h3CB0000000000000, 64'hC000000000000000, 64'h0000000000000000});
    s.run_values(4, 24, 0, '{64'h4340000000000000});
    s.run_values(4, 24, 1, '{64'h3FF0000000000000, 64'hC340000000000000, 64'h3FF0000000000000});
    s.flush();

    // infinities
    s.rowblock(15, 32'h2000_1000);
    s.run_values(0, 2, 1, '{64'h3FF0000000000000});
    s.run_values(1, 2, 1, '{64'h3FF0000000000000, 64'h3FF0000000000000});
    s.run_values(2, 24, 1, '{64'h7FF0000000000000, 64'h3FF0000000000000, 64'hFFF0000000000000, 64'h3FF0000000000000});
    s.flush();
    s.rowblock(15, 32'h2000_1100);
    s.run_values(0, 0, 1, '{64'h3FF0000000000000, 64'h3FF0000000000000, 64'h3FF0000000000000});
    s.flush();

    // quiet NaNs set no flag
    s.rowblock(15, 32'h2000_2000);
    s.run_values(0, 4, 1, '{64'h3FF0000000000000, 64'h3FF0000000000000});
    s.run_values(1, 24, 1, '{64'hFFF8000000000123, 64'h3FF0000000000000});
    s.run_values(2, 24, 1, '{64'h7FF8000000000000, 64'h7FF0000000000000});
    s.flush();

    // signaling NaNs as element and as vector entry
    s.rowblock(15, 32'h2000_3000);
    s.run_values(0, 24, 1, '{64'h7FF0000000000001});
    s.flush();
    s.rowblock(15, 32'h2000_3100);
    s.run_values(0, 6, 1, '{64'h3FF0000000000000});
    s.flush();
    s.rowblock(15, 32'h2000_3200);
    s.run_values(0, 4, 1, '{64'h3FF0000000000000, 64'h3FF0000000000000, 64'h3FF0000000000000, 64'h3FF0000000000000});
    s.flush();

    // subnormals are zeros, so zero times infinity is invalid
    s.rowblock(15, 32'h2000_4000);
    s.run_values(0, 24, 1, '{64'h0000000000000001, 64'h800FFFFFFFFFFFFF, 64'h3FF0000000000000});
    s.run_values(1, 8, 1, '{64'h3FF0000000000000, 64'h4000000000000000});
    s.run_values(2, 24, 1, '{64'h0008000000000000, 64'h3FF0000000000000});
    s.flush();
    s.rowblock(15, 32'h2000_4100);
    s.run_values(0, 2, 1, '{64'h0000000000000001});
    s.flush();

    // overflow in a product, a group sum and a result update
    s.rowblock(15, 32'h2000_5000);
    s.run_values(0, 13, 1, '{64'h4000000000000000});
    s.flush();
    s.rowblock(15, 32'h2000_5100);
    s.run_values(0, 24, 1, '{64'h7FEFFFFFFFFFFFFF, 64'h7FEFFFFFFFFFFFFF});
    s.flush();
    s.rowblock(15, 32'h2000_5200);
    s.run_values(3, 24, 1, '{64'h7FE0000000000000});
    s.run_values(3, 24, 1, '{64'h7FE0000000000000});
    s.flush();

    // results near 2^-1022
    s.rowblock(15, 32'h2000_6000);
    s.run_values(0, 24, 1, '{64'h0010000000000001, 64'h0000000000000000, 64'h0000000000000000});
    s.run_values(1, 17, 1, '{64'h0010000000000001});
    s.run_values(2, 17, 1, '{64'h0010000000000000});
    s.run_values(3, 24, 1, '{64'h0018000000000000, 64'h8010000000000000});
    s.run_values(4, 24, 1, '{64'h8018000000000000, 64'h0010000000000000});
    s.run_values(5, 24, 1, '{64'h0020000000000000, 64'h801FFFFFFFFFFFFF});
    s.run_values(6, 18, 1, '{64'h1A70000000000000});
    s.run_values(7, 24, 1, '{64'h0018000000000000});
    s.run_values(7, 24, 1, '{64'h8020000000000000});
    s.run_values(8, 24, 1, '{64'h0018000000000000});
    s.run_values(8, 24, 1, '{64'h8020000000000000});
    s.run_values(8, 24, 1, '{64'h8000000000000000, 64'h8000000000000000, 64'h8000000000000000, 64'h8000000000000000});
    s.run_values(9, 10, 1, '{64'h3FEFFFFFFFFFFFFF});
    s.run_values(10, 10, 1, '{64'hBFEFFFFFFFFFFFFF});
    s.run_values(11, 12, 1, '{64'hBFEFFFFFFFFFFFFE});
    s.run_values(12, 22, 1, '{64'h3FE5555555555555});
    s.run_values(13, 22, 1, '{64'hBFE5555555555555});
    s.flush();

    // a product that rounds right only with the carry out of column 34 of the last reduction stage
    s.rowblock(15, 32'h2000_6100);
    s.run_values(0, 511, 1, '{64'h3FFD90E9E5609795});
    s.flush();

    // random mixes through every stage
    s.block(1);
    for (int rowblock = 0; rowblock < 12; rowblock++) begin
      s.rowblock(15, 32'h2000_7000 + rowblock);
      for (int row = 0; row < 16; row++) begin
        values.delete();
        repeat (s.random.range(1, 14))
          if (s.random.chance(40))
            values.push_back(s.special_value());
          else
            values.push_back(s.normal_value());
        start = s.random.range(0, 400);
        s.run_values(row, start, s.random.chance(80), values);
      end
      s.flush();
    end

    s.block(0);
    s.special_percent = 0;
    s.spread = 1000;
    s.rowblock(63, 32'h2000_8000);
    for (int row = 0; row < 64; row++) begin
      start = 24 + s.random.range(0, 200);
      s.run(row, start, s.random.range(1, 16), 1);
    end
    s.flush();

    build_adder_pairs(s);
    build_product_ties(s);
    build_flag_sources(s);
  endfunction

  // Row-blocks in which a single add decides the invalid flag. Slice 0 holds
  // +0, -0, +inf, -inf and two quiet NaNs in columns 0 to 5 and 1.0 from
  // column 24 on. Each adder of the datapath, in each operand order, meets a
  // quiet NaN beside an infinity of the other sign, which must not count as
  // infinity minus infinity. In the second row-block the group add of +inf
  // and -inf is the only invalid operation.
  function automatic void build_flag_sources(spmv_stimulus s);
    bit [63:0] one;
    bit [63:0] minus_one;
    bit [63:0] zero;
    bit [63:0] quiet;
    bit [63:0] zeros[$];

    one = 64'h3FF0000000000000;
    minus_one = 64'hBFF0000000000000;
    zero = 64'h0;
    quiet = 64'h7FF8000000000000;
    repeat (12)
      zeros.push_back(zero);

    s.block(0);
    s.rowblock(15, 32'h2000_B000);

    // tree adders
    s.run_values(0, 2, 1, '{minus_one, quiet});
    s.run_values(1, 0, 1, '{zero, zero, minus_one, quiet});
    s.run_values(2, 2, 1, '{minus_one, one, quiet, zero});
    s.run_values(3, 2, 1, '{quiet, one});
    s.run_values(4, 0, 1, '{zero, zero, quiet, one});
    s.run_values(5, 0, 1, '{quiet, zero, minus_one, one});

    // result update, with and without forwarding
    s.run_values(6, 2, 1, '{minus_one});
    s.run_values(6, 24, 1, '{quiet});
    s.run_values(7, 24, 1, '{quiet});
    s.run_values(7, 2, 1, '{minus_one});
    s.run_values(14, 2, 1, '{minus_one});
    s.run_values(15, 24, 1, '{quiet});

    // row merge
    s.run_values(8, 2, 0, '{minus_one});
    s.run_values(8, 24, 1, '{quiet});
    s.run_values(11, 24, 0, '{quiet});
    s.run_values(11, 2, 1, '{minus_one});
    s.run_values(12, 2, 0, '{minus_one});
    s.run_values(12, 24, 0, '{zero});
    s.run_values(12, 24, 1, '{quiet});
    s.run_values(13, 24, 0, '{quiet});
    s.run_values(13, 24, 0, '{zero});
    s.run_values(13, 2, 1, '{minus_one});

    // accumulator, group 3 onto group 0
    zeros[0] = quiet;
    s.run_values(9, 24, 0, zeros);
    s.run_values(9, 2, 1, '{minus_one});
    zeros[0] = zero;
    s.run_values(10, 2, 0, '{minus_one});
    zeros[8] = quiet;
    s.run_values(10, 24, 1, zeros);

    s.run_values(14, 24, 1, '{quiet});
    s.run_values(15, 2, 1, '{minus_one});
    s.flush();

    s.rowblock(15, 32'h2000_B100);
    s.run_values(0, 24, 1, '{64'h7FF0000000000000, one, 64'hFFF0000000000000, one});
    s.flush();
  endfunction

  // Pairs that cancel deeply or round at a tie pass through each adder of the
  // datapath in turn: both tree levels, the accumulator, both merge adds, and
  // the result update with and without forwarding. Slice 0 holds 1.0 from
  // column 24 on, so every element reaches its adder unchanged.
  function automatic void build_adder_pairs(spmv_stimulus s);
    bit [63:0] first[$];
    bit [63:0] second[$];
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] zero;
    int exponent;
    int row;

    zero = 64'h0;
    s.spread = 12;
    for (int bit_index = 0; bit_index < 52; bit_index++) begin
      a = s.normal_value();
      a[63] = 0;
      b = {1'b1, a[62:0] ^ (63'd1 << bit_index)};
      first.push_back(a);
      second.push_back(b);
    end
    for (int step = 0; step < 4; step++) begin
      first.push_back(64'h3FF0000000000000);
      second.push_back(64'hBFEFFFFFFFFFFFFF - 64'(step * step * 1000));
    end
    for (int tie = 0; tie < 12; tie++) begin
      a = s.normal_value();
      exponent = int'(a[62:52]);
      b = '0;
      b[63] = s.random.chance(50);
      case (tie % 4)
        0: b[62:52] = 11'(exponent - 53);
        1: b[62:52] = 11'(exponent - 52);
        2: b[62:52] = 11'(exponent - 54);
        default: begin
          b[62:52] = 11'(exponent - 53);
          b[51] = 1;
        end
      endcase
      first.push_back(a);
      second.push_back(b);
    end

    s.block(0);
    s.rowblock(511, 32'h2000_9000);
    row = 0;
    foreach (first[i]) begin
      a = first[i];
      b = second[i];
      s.run_values(row, 24, 1, '{a, b});
      s.run_values(row + 1, 24, 1, '{a, zero, b, zero});
      s.run_values(row + 2, 24, 1, '{a, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, b});
      s.run_values(row + 3, 24, 1, '{a, zero, zero, zero, b});
      s.run_values(row + 4, 24, 1, '{a, zero, zero, zero, zero, zero, zero, zero, b});
      s.run_values(row + 5, 24, 1, '{a});
      s.run_values(row + 5, 24, 1, '{b});
      s.run_values(row + 6, 24, 1, '{a});
      row += 7;
    end
    row = 0;
    foreach (second[i]) begin
      s.run_values(row + 6, 24, 1, '{second[i]});
      row += 7;
    end
    s.flush();

    // the same pairs in the adder of lanes 2 and 3, in both orders
    s.rowblock(511, 32'h2000_9800);
    row = 0;
    foreach (first[i]) begin
      s.run_values(row, 24, 1, '{zero, zero, first[i], second[i]});
      s.run_values(row + 1, 24, 1, '{zero, zero, second[i], first[i]});
      row += 2;
    end
    s.flush();
  endfunction

  // Products whose lowest set bit falls on the rounding position and nothing
  // below it round at a tie, so an error in the low columns of a multiplier
  // moves the result by one unit. Each row holds the product of one lane.
  function automatic void build_product_ties(spmv_stimulus s);
    bit [63:0] entries[$];
    bit [63:0] elements[$];
    bit [52:0] mantissa;
    int shift[512];
    int other;
    int start;

    for (int column = 0; column < 512; column++) begin
      shift[column] = s.random.range(0, 51);
      mantissa = 53'(s.random.next()) | (53'd1 << 52);
      mantissa = (mantissa & ~((53'd1 << shift[column]) - 53'd1)) | (53'd1 << shift[column]);
      entries.push_back({1'(s.random.range(0, 1)), 11'(1023 + s.random.range(-20, 20)), mantissa[51:0]});
    end
    s.vload_values(1, entries);
    s.block(1);
    s.rowblock(511, 32'h2000_A000);
    for (int column = 0; column < 512; column++) begin
      other = 51 + s.random.range(0, 1) - shift[column];
      mantissa = 53'(s.random.next()) | (53'd1 << 52);
      if (other > 0)
        mantissa = (mantissa & ~((53'd1 << other) - 53'd1)) | (53'd1 << other);
      start = column - column % 4;
      elements.delete();
      repeat (column % 4)
        elements.push_back(64'h0);
      elements.push_back({1'(s.random.range(0, 1)), 11'(1023 + s.random.range(-20, 20)), mantissa[51:0]});
      s.run_values(column, start, 1, elements);
    end
    s.flush();
  endfunction

endpackage
