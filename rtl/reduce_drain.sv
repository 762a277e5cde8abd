module reduce_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         group_valid,
  input  logic         flush,
  input  logic         busy,
  input  logic [31:0]  status_base,
  input  logic [8:0]   status_count,
  input  logic [3:0]   status_errors,
  input  logic         sticky_invalid,
  input  logic         sticky_overflow,
  input  logic         room,
  input  logic         drain_done,
  input  logic [255:0] read_data,
  input  logic [3:0]   read_written,
  output logic         request,
  output logic         read_valid,
  output logic [6:0]   read_address,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic         clear
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    READ,
    STATUS,
    SEND
  } state_t;

  state_t       state;
  logic [6:0]   beat;
  logic         last_beat;
  logic [3:1]   range;
  logic         sample_valid;
  logic         sample_status;
  logic [3:1]   sample_range;
  logic         data_valid;
  logic         data_status;
  logic [3:1]   data_range;
  logic [255:0] status_word;

  // sequence
  assign last_beat = beat == status_count[8:2];
  assign read_valid = (state == READ) & room;
  assign request = ((state == READ) | (state == STATUS)) & room;
  assign read_address = beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      beat <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (flush) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!busy) begin
            state <= READ;
          end
        end
        READ: begin
          if (room) begin
            beat <= beat + 7'd1;
            if (last_beat) begin
              state <= STATUS;
            end
          end
        end
        STATUS: begin
          if (room) begin
            beat <= 7'd0;
            state <= SEND;
          end
        end
        SEND: begin
          if (drain_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // rows past the row count read +0
  always_comb begin
    range = 3'b111;
    if (last_beat) begin
      range[1] = status_count[1:0] >= 2'd1;
      range[2] = status_count[1:0] >= 2'd2;
      range[3] = status_count[1:0] == 2'd3;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      sample_valid <= request;
      data_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_status <= state == STATUS;
    sample_range <= range;
    data_status <= sample_status;
    data_range <= sample_range;
  end

  // beat
  assign status_word = {202'd0, status_errors, sticky_overflow, sticky_invalid, 7'd0, status_count, status_base};

  always_comb begin
    if (data_status) begin
      beat_data = status_word;
    end else begin
      beat_data[63:0] = read_written[0] ? read_data[63:0] : 64'd0;
      for (int bank = 1; bank < 4; bank++) begin
        beat_data[64 * bank +: 64] = (read_written[bank] & data_range[bank]) ? read_data[64 * bank +: 64] : 64'd0;
      end
    end
  end

  assign beat_valid = data_valid;
  assign beat_last = data_status;
  assign clear = data_valid & data_status;

  // the checks start after the first reset, because the power-up state is
  // random and the reset reaches a partition only some edges after rst_n
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // the top holds groups and flushes until drain_done
  hold_until_done: assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_n !== 1'b1 || !checks_armed) !(state != IDLE && (group_valid || flush)));

endmodule
