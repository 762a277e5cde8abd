package spmv_model_pkg;

  localparam bit [63:0] FP64_QNAN = 64'h7FF8000000000000;
  localparam bit [63:0] FP64_ZERO = 64'h0000000000000000;

  localparam bit [3:0] KIND_RUN = 4'd1;
  localparam bit [3:0] KIND_BLOCK = 4'd2;
  localparam bit [3:0] KIND_ROWBLOCK = 4'd3;
  localparam bit [3:0] KIND_VLOAD = 4'd4;
  localparam bit [3:0] KIND_FLUSH = 4'd5;

  typedef struct {
    bit [255:0] data;
    bit last;
    int rowblock;
    int beat;
  } result_beat_t;

  // operand classes

  function automatic bit fp64_is_nan(bit [63:0] value);
    return value[62:52] == 11'h7FF && value[51:0] != 0;
  endfunction

  function automatic bit fp64_is_snan(bit [63:0] value);
    return fp64_is_nan(value) && !value[51];
  endfunction

  function automatic bit fp64_is_inf(bit [63:0] value);
    return value[62:52] == 11'h7FF && value[51:0] == 0;
  endfunction

  // subnormal inputs count as zeros of their sign
  function automatic bit fp64_is_zero(bit [63:0] value);
    return value[62:52] == 0;
  endfunction

  // rounding of magnitude x 2^scale

  // The exponent is unbounded while rounding, so the flush test looks at the
  // rounded value and a result that rounds up to 2^-1022 is kept.
  function automatic bit [63:0] fp64_round(bit sign, bit [127:0] magnitude, int scale, output bit overflow);
    int top;
    int drop;
    int exponent;
    bit [127:0] mantissa;
    bit [127:0] below;
    bit guard;
    bit sticky;

    overflow = 0;
    top = 127;
    while (top > 0 && !magnitude[top])
      top--;
    exponent = top + scale;
    drop = top - 52;

    if (drop > 0) begin
      mantissa = magnitude >> drop;
      guard = magnitude[drop-1];
      below = magnitude & ((128'd1 << (drop - 1)) - 128'd1);
      sticky = below != 0;
      if (guard && (sticky || mantissa[0]))
        mantissa = mantissa + 128'd1;
      if (mantissa[53]) begin
        mantissa = mantissa >> 1;
        exponent++;
      end
    end else begin
      mantissa = magnitude << (-drop);
    end

    if (exponent + 1023 >= 2047) begin
      overflow = 1;
      return {sign, 11'h7FF, 52'd0};
    end
    if (exponent + 1023 <= 0)
      return {sign, 63'd0};
    return {sign, 11'(exponent + 1023), mantissa[51:0]};
  endfunction

  // multiply

  function automatic bit [63:0] fp64_mul(bit [63:0] a, bit [63:0] b, output bit invalid, output bit overflow);
    bit sign;
    bit [127:0] product;
    int scale;

    invalid = 0;
    overflow = 0;
    sign = a[63] ^ b[63];

    if (fp64_is_nan(a) || fp64_is_nan(b)) begin
      invalid = fp64_is_snan(a) || fp64_is_snan(b);
      return FP64_QNAN;
    end
    if (fp64_is_inf(a) || fp64_is_inf(b)) begin
      if (fp64_is_zero(a) || fp64_is_zero(b)) begin
        invalid = 1;
        return FP64_QNAN;
      end
      return {sign, 11'h7FF, 52'd0};
    end
    if (fp64_is_zero(a) || fp64_is_zero(b))
      return {sign, 63'd0};

    product = 128'({1'b1, a[51:0]}) * 128'({1'b1, b[51:0]});
    scale = int'(a[62:52]) + int'(b[62:52]) - 2150;
    return fp64_round(sign, product, scale, overflow);
  endfunction

  // add

  function automatic bit [63:0] fp64_add(bit [63:0] a, bit [63:0] b, output bit invalid, output bit overflow);
    bit [63:0] bigger;
    bit [63:0] smaller;
    bit [127:0] bigger_mantissa;
    bit [127:0] smaller_mantissa;
    bit [127:0] total;
    int distance;

    invalid = 0;
    overflow = 0;

    if (fp64_is_nan(a) || fp64_is_nan(b)) begin
      invalid = fp64_is_snan(a) || fp64_is_snan(b);
      return FP64_QNAN;
    end
    if (fp64_is_inf(a) && fp64_is_inf(b)) begin
      if (a[63] != b[63]) begin
        invalid = 1;
        return FP64_QNAN;
      end
      return a;
    end
    if (fp64_is_inf(a))
      return a;
    if (fp64_is_inf(b))
      return b;
    if (fp64_is_zero(a) && fp64_is_zero(b))
      return {a[63] & b[63], 63'd0};
    if (fp64_is_zero(a))
      return b;
    if (fp64_is_zero(b))
      return a;

    if (a[62:0] >= b[62:0]) begin
      bigger = a;
      smaller = b;
    end else begin
      bigger = b;
      smaller = a;
    end
    distance = int'(bigger[62:52]) - int'(smaller[62:52]);

    // Bits shifted out below the window are kept as one sticky bit at bit 0,
    // which lies far below the rounding position for any distance that loses bits.
    bigger_mantissa = 128'({1'b1, bigger[51:0]}) << 64;
    smaller_mantissa = 128'({1'b1, smaller[51:0]}) << 64;
    if (distance > 120)
      smaller_mantissa = 128'd1;
    else if (distance > 0) begin
      if ((smaller_mantissa & ((128'd1 << distance) - 128'd1)) != 0)
        smaller_mantissa = (smaller_mantissa >> distance) | 128'd1;
      else
        smaller_mantissa = smaller_mantissa >> distance;
    end

    if (bigger[63] == smaller[63])
      total = bigger_mantissa + smaller_mantissa;
    else
      total = bigger_mantissa - smaller_mantissa;
    if (total == 0)
      return FP64_ZERO;
    return fp64_round(bigger[63], total, int'(bigger[62:52]) - 1075 - 64, overflow);
  endfunction

  // engine

  class spmv_engine_model;
    bit [63:0] vector[2][512];
    bit vector_loaded[2][512];
    bit [63:0] result[512];
    bit written[512];

    bit slice;
    bit [8:0] row_count_m1;
    bit [31:0] row_block_base;

    bit row_open;
    int open_row;
    int group_index;
    bit [63:0] partial[3];

    bit flag_invalid;
    bit flag_overflow;
    bit error_run_range;
    bit error_run_row;
    bit error_row_change;
    bit error_bad_kind;

    bit [255:0] value_beats[$];
    bit [255:0] current_beat;
    int element_offset;

    result_beat_t expected[$];
    int rowblocks;
    int undefined_reads;
    int missing_values;

    function new();
      rowblocks = 0;
      undefined_reads = 0;
      missing_values = 0;
      current_beat = '0;
      reset();
    endfunction

    function void reset();
      foreach (vector_loaded[s, c])
        vector_loaded[s][c] = 0;
      foreach (written[r])
        written[r] = 0;
      foreach (result[r])
        result[r] = FP64_ZERO;
      slice = 0;
      row_count_m1 = 9'd511;
      row_block_base = 0;
      row_open = 0;
      open_row = 0;
      group_index = 0;
      partial = '{default: FP64_ZERO};
      clear_flags();
      value_beats.delete();
      element_offset = 4;
      expected.delete();
    endfunction

    function void clear_flags();
      flag_invalid = 0;
      flag_overflow = 0;
      error_run_range = 0;
      error_run_row = 0;
      error_row_change = 0;
      error_bad_kind = 0;
    endfunction

    // arithmetic with flag collection

    function bit [63:0] add(bit [63:0] a, bit [63:0] b);
      bit invalid;
      bit overflow;
      bit [63:0] sum;
      sum = fp64_add(a, b, invalid, overflow);
      flag_invalid |= invalid;
      flag_overflow |= overflow;
      return sum;
    endfunction

    function bit [63:0] mul(bit [63:0] a, bit [63:0] b);
      bit invalid;
      bit overflow;
      bit [63:0] product;
      product = fp64_mul(a, b, invalid, overflow);
      flag_invalid |= invalid;
      flag_overflow |= overflow;
      return product;
    endfunction

    // value stream

    function void push_value(bit [255:0] beat);
      value_beats.push_back(beat);
    endfunction

    function bit [255:0] next_beat();
      if (value_beats.size() == 0) begin
        missing_values++;
        return '0;
      end
      return value_beats.pop_front();
    endfunction

    function bit [63:0] next_element();
      bit [63:0] element;
      if (element_offset == 4) begin
        current_beat = next_beat();
        element_offset = 0;
      end
      element = current_beat[64*element_offset +: 64];
      element_offset++;
      return element;
    endfunction

    // rows

    function void add_group(bit [63:0] group_sum);
      int k;
      k = group_index % 3;
      if (group_index < 3)
        partial[k] = group_sum;
      else
        partial[k] = add(partial[k], group_sum);
      group_index++;
    endfunction

    function void close_row();
      bit [63:0] q[3];
      bit [63:0] row_sum;
      bit [63:0] stored;
      foreach (q[k])
        q[k] = group_index > k ? partial[k] : FP64_ZERO;
      row_sum = add(add(q[0], q[1]), q[2]);
      stored = written[open_row] ? result[open_row] : FP64_ZERO;
      result[open_row] = add(stored, row_sum);
      written[open_row] = 1;
      row_open = 0;
    endfunction

    // A row closed by another descriptor gets one group with every lane masked.
    function void close_with_empty_group();
      bit [63:0] group_sum;
      group_sum = add(add(FP64_ZERO, FP64_ZERO), add(FP64_ZERO, FP64_ZERO));
      add_group(group_sum);
      close_row();
      error_row_change = 1;
    endfunction

    // descriptors

    function void run(bit [127:0] word);
      int row;
      int start;
      int length;
      bit row_end;
      bit [63:0] elements[$];
      bit [63:0] product[4];

      row = int'(word[12:4]);
      start = int'(word[21:13]);
      length = int'(word[30:22]) + 1;
      row_end = word[31];
      repeat (length)
        elements.push_back(next_element());

      if (start + length > 512 || row > int'(row_count_m1)) begin
        if (start + length > 512)
          error_run_range = 1;
        if (row > int'(row_count_m1))
          error_run_row = 1;
        return;
      end

      if (row_open && open_row != row)
        close_with_empty_group();
      if (!row_open) begin
        row_open = 1;
        open_row = row;
        group_index = 0;
      end

      for (int first = 0; first < length; first += 4) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (first + lane < length) begin
            if (!vector_loaded[slice][start + first + lane])
              undefined_reads++;
            product[lane] = mul(elements[first + lane], vector[slice][start + first + lane]);
          end else begin
            product[lane] = FP64_ZERO;
          end
        end
        add_group(add(add(product[0], product[1]), add(product[2], product[3])));
      end

      if (row_end)
        close_row();
    endfunction

    function void vload(bit [127:0] word);
      bit target;
      bit [255:0] beat;
      target = word[4];
      element_offset = 4;
      for (int j = 0; j <= int'(word[11:5]); j++) begin
        beat = next_beat();
        for (int k = 0; k < 4; k++) begin
          vector[target][4*j + k] = beat[64*k +: 64];
          vector_loaded[target][4*j + k] = 1;
        end
      end
    endfunction

    function void flush();
      result_beat_t beat;
      if (row_open)
        close_with_empty_group();

      for (int b = 0; b <= int'(row_count_m1) / 4; b++) begin
        beat.data = '0;
        for (int k = 0; k < 4; k++)
          if (4*b + k <= int'(row_count_m1) && written[4*b + k])
            beat.data[64*k +: 64] = result[4*b + k];
        beat.last = 0;
        beat.rowblock = rowblocks;
        beat.beat = b;
        expected.push_back(beat);
      end

      beat.data = '0;
      beat.data[31:0] = row_block_base;
      beat.data[40:32] = row_count_m1;
      beat.data[48] = flag_invalid;
      beat.data[49] = flag_overflow;
      beat.data[50] = error_run_range;
      beat.data[51] = error_run_row;
      beat.data[52] = error_row_change;
      beat.data[53] = error_bad_kind;
      beat.last = 1;
      beat.rowblock = rowblocks;
      beat.beat = int'(row_count_m1) / 4 + 1;
      expected.push_back(beat);

      foreach (written[r])
        written[r] = 0;
      clear_flags();
      rowblocks++;
    endfunction

    function void process(bit [127:0] word);
      case (word[3:0])
        KIND_RUN:
          run(word);
        KIND_BLOCK: begin
          slice = word[4];
          element_offset = 4;
        end
        KIND_ROWBLOCK: begin
          if (row_open)
            close_with_empty_group();
          row_count_m1 = word[12:4];
          row_block_base = word[63:32];
        end
        KIND_VLOAD:
          vload(word);
        KIND_FLUSH:
          flush();
        default:
          error_bad_kind = 1;
      endcase
    endfunction
  endclass

endpackage
