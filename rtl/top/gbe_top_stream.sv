// Stream barrier: drain, end beat and configuration between streams.
module gbe_top_stream (
  input  logic       clk,
  input  logic       reset,
  input  logic       last_taken,      // the stream's last row left the hash
  input  logic       tracker_idle,    // no entry parked or in flight
  input  logic [3:0] drain_done,
  input  logic       merge_empty,
  input  logic       final_taken,
  input  logic       config_taken,
  output logic       drain_start,
  output logic       final_request,
  output logic       config_fetch,
  output logic       stream_open,
  output logic       draining
);

  typedef enum logic [2:0] {
    CLEAR,      // slices clear their directories after reset
    OPEN,
    SETTLE,     // wait for every row to resolve
    DRAIN,
    FINISH,     // hand the beat with out_tlast to the egress
    FETCH
  } stream_state_t;

  stream_state_t state;
  logic [3:0]    done_seen;
  logic          all_done;

  assign all_done = &(done_seen | drain_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= CLEAR;
      done_seen   <= 4'd0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      done_seen   <= done_seen | drain_done;
      case (state)
        CLEAR: begin
          if (all_done)
            state <= FETCH;
        end
        OPEN: begin
          if (last_taken)
            state <= SETTLE;
        end
        SETTLE: begin
          if (tracker_idle) begin
            drain_start <= 1'b1;
            done_seen   <= 4'd0;
            state       <= DRAIN;
          end
        end
        DRAIN: begin
          if (all_done && merge_empty)
            state <= FINISH;
        end
        FINISH: begin
          if (final_taken)
            state <= FETCH;
        end
        FETCH: begin
          if (config_taken) begin
            done_seen <= 4'd0;
            state     <= OPEN;
          end
        end
        default: state <= CLEAR;
      endcase
    end
  end

  assign final_request = state == FINISH;
  assign config_fetch  = state == FETCH;
  assign stream_open   = state == OPEN;
  assign draining      = state == SETTLE || state == DRAIN || state == FINISH;

endmodule
