// Pairing writeback: commits a retiring round and builds its result packet.
module scd_pwb
  import scd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // COMMITS FROM THE RETIREMENT SCAN
  input  logic          commit_valid,
  input  logic [7:0]    commit_id,
  input  logic [4:0]    commit_slot,
  output logic          commit_ready,

  // PACKET
  input  logic          packet_start,
  input  logic [15:0]   round_number,
  output logic          idle,
  output logic          beat_valid,
  output logic [63:0]   beat_data,
  input  logic          beat_ready,

  // REGION TABLE AND STATES
  output logic          rt_read,
  output logic [7:0]    rt_read_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   rt_rdata,           // only the slot and pointer fields are walked
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          state_write,
  output logic [7:0]    state_id,
  output logic [1:0]    state_value,
  input  logic [511:0]  region_state
);

  typedef enum logic [3:0] {
    P_IDLE,
    P_A_WAIT,
    P_A,
    P_P_WAIT,
    P_P,
    P_WALK,
    P_FREE,
    P_SEND
  } pwb_state_t;

  pwb_state_t   state;
  logic [7:0]   id_a;
  logic [7:0]   id_p;
  logic [4:0]   slot;
  logic [3:0]   x;
  logic [3:0]   p;
  logic [3:0]   x_target;
  logic [3:0]   p_target;
  logic         extra;
  logic [7:0]   extra_qubit;
  logic [7:0]   pairs;
  logic [1:0]   beat;
  logic [15:0]  round_q;
  logic [QUBITS-1:0] mask;

  // WALK STEP
  logic         at_target;
  logic         step_x_up;
  logic         step_p_up;
  logic [3:0]   qubit_x;
  logic [3:0]   qubit_y;
  logic [7:0]   qubit;
  logic         flip;
  logic [7:0]   flip_qubit;

  assign at_target = (x == x_target) && (p == p_target);

  always_comb begin
    if (x != x_target) begin
      step_x_up = (x_target > x);
    end else begin
      step_x_up = (x <= 4'd5);
    end
    if (p != p_target) begin
      step_p_up = (p_target > p);
    end else begin
      step_p_up = (p <= 4'd6);
    end
  end

  assign qubit_x = x + 4'(step_x_up);
  assign qubit_y = step_p_up ? p : p - 4'd1;
  assign qubit   = 8'(13 * qubit_y) + 8'(qubit_x);

  assign flip       = (state == P_WALK) && (!at_target || extra);
  assign flip_qubit = at_target ? extra_qubit : qubit;

  // BOUNDARY TARGET
  logic [3:0]   key;
  assign key = rt_rdata[RT_PVAL +: 4];

  // REGION TABLE ACCESS
  always_comb begin
    rt_read     = 1'b0;
    rt_read_id  = commit_id;
    state_write = 1'b0;
    state_id    = id_a;
    state_value = ST_FREE;
    case (state)
      P_IDLE: begin
        rt_read = commit_valid;
      end
      P_A: begin
        rt_read    = (rt_rdata[RT_PKIND +: 2] == KIND_REGION)
                     && (region_state[id_a*2 +: 2] != ST_RETIRED)
                     && (region_state[rt_rdata[RT_PVAL +: 8]*2 +: 2] != ST_RETIRED);
        rt_read_id = rt_rdata[RT_PVAL +: 8];
      end
      P_P: begin
        state_write = (rt_rdata[RT_WSLOT +: 5] != slot);
        state_id    = id_p;
        state_value = ST_RETIRED;
      end
      P_FREE: begin
        state_write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign commit_ready = (state == P_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= P_IDLE;
      pairs <= '0;
      beat  <= '0;
      extra <= 1'b0;
    end else begin
      case (state)
        P_IDLE: begin
          if (commit_valid) begin
            id_a  <= commit_id;
            slot  <= commit_slot;
            state <= P_A_WAIT;
          end else if (packet_start) begin
            round_q <= round_number;
            beat    <= '0;
            state   <= P_SEND;
          end
        end
        P_A_WAIT: begin
          state <= P_A;
        end
        P_A: begin
          x     <= slot_px(rt_rdata[RT_SLOT +: 7]);
          p     <= slot_row(rt_rdata[RT_SLOT +: 7]);
          id_p  <= rt_rdata[RT_PVAL +: 8];
          extra <= 1'b0;
          if (region_state[id_a*2 +: 2] == ST_RETIRED) begin
            state <= P_FREE;
          end else if (rt_read) begin
            state <= P_P_WAIT;
          end else if (rt_rdata[RT_PKIND +: 2] == KIND_BOUNDARY || rt_rdata[RT_PKIND +: 2] == KIND_SEAM) begin
            x_target    <= key[3] ? 4'd11 : 4'd0;
            p_target    <= key[3] ? {key[2:0], 1'b0} : {key[2:0], 1'b1};
            extra       <= 1'b1;
            extra_qubit <= 8'(26 * key[2:0]) + (key[3] ? 8'd12 : 8'd0);
            if (pairs != 8'hFF) begin
              pairs <= pairs + 8'd1;
            end
            state <= P_WALK;
          end else begin
            state <= P_FREE;
          end
        end
        P_P_WAIT: begin
          state <= P_P;
        end
        P_P: begin
          x_target <= slot_px(rt_rdata[RT_SLOT +: 7]);
          p_target <= slot_row(rt_rdata[RT_SLOT +: 7]);
          if (rt_rdata[RT_WSLOT +: 5] == slot && id_p < id_a) begin
            state <= P_FREE;
          end else begin
            if (pairs != 8'hFF) begin
              pairs <= pairs + 8'd1;
            end
            state <= P_WALK;
          end
        end
        P_WALK: begin
          if (at_target) begin
            state <= P_FREE;
          end else begin
            x <= step_x_up ? x + 4'd1 : x - 4'd1;
            p <= step_p_up ? p + 4'd1 : p - 4'd1;
          end
        end
        P_FREE: begin
          state <= P_IDLE;
        end
        P_SEND: begin
          if (beat_ready) begin
            beat <= beat + 2'd1;
            if (beat == 2'd3) begin
              pairs <= '0;
              state <= P_IDLE;
            end
          end
        end
        default: begin
          state <= P_IDLE;
        end
      endcase
    end
  end

  // FLIP MASK
  logic mask_clear;
  logic mask_enable;
  logic mask_clk;

  assign mask_clear  = (state == P_SEND) && beat_ready && (beat == 2'd3);
  assign mask_enable = flip || mask_clear || !rst_n;

  scd_cg u_mask_cg (
    .clk        (clk),
    .enable     (mask_enable),
    .test_enable(scan_en),
    .gated_clk  (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n || mask_clear) begin
      mask <= '0;
    end else if (flip) begin
      mask[flip_qubit] <= ~mask[flip_qubit];
    end
  end

  // RESULT BEATS
  assign beat_valid = (state == P_SEND);
  always_comb begin
    case (beat)
      2'd0:    beat_data = {32'd0, pairs, 8'd0, round_q};
      2'd1:    beat_data = mask[63:0];
      2'd2:    beat_data = mask[127:64];
      default: beat_data = {23'd0, mask[168:128]};
    endcase
  end

  // The window manager samples idle only in states where it sends no commit or packet start
  assign idle = (state == P_IDLE);

endmodule
