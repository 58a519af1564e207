// Region growth lane: grows one bucket vertex at a time.
module scd_lane
  import scd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // BUCKET POP
  input  logic          pop_valid,
  input  logic [11:0]   pop_entry,          // {window slot, check slot}
  output logic          pop_ready,

  // PHASE CONTEXT
  input  logic [10:0]   stamp,
  input  logic [1:0]    merge,              // [0] west, [1] east
  input  logic [4:0]    oldest_slot,
  input  logic [4:0]    newest_slot,
  input  logic [255:0]  grow_vector,
  input  logic [255:0]  retired_vector,

  // CROSSBAR PORT
  output logic          req,
  output logic [1:0]    req_op,
  output logic [10:0]   req_addr,
  output logic [31:0]   req_wdata,
  output logic [2:0]    req_tag,
  input  logic          gnt,
  input  logic          rsp_valid,
  input  logic [2:0]    rsp_tag,
  input  logic [31:0]   rsp_word,

  // RESULTS
  output logic          push_valid,
  output logic [11:0]   push_entry,
  input  logic          push_ready,
  output logic          touch_valid,
  output logic [1:0]    touch_kind,
  output logic [7:0]    touch_region,
  output logic [7:0]    touch_other,
  output logic [10:0]   touch_vertex,
  input  logic          touch_ready,
  output logic          mark_valid,
  output logic          mark_side,
  output logic [2:0]    mark_row,
  output logic [4:0]    mark_slot,
  output logic          mark_eligible,
  input  logic          mark_ready,

  output logic          busy
);

  typedef enum logic [1:0] {
    L_IDLE,
    L_READ,
    L_WAIT,
    L_WORK
  } lane_state_t;

  lane_state_t          state;
  logic [4:0]           vertex_w;
  logic [6:0]           vertex_s;
  logic [7:0]           owner;
  logic [10:0]          owner_event;
  logic [6:0]           target_valid;
  logic [6:0]           target_issued;
  logic [6:0]           target_done;
  logic [6:0]           target_handled;
  logic [6:0][4:0]      target_w;
  logic [6:0][6:0]      target_s;
  logic [6:0][2:0]      result_kind;
  logic [6:0][7:0]      result_other;
  logic [6:0]           result_eligible;
  logic                 bdy_side;
  logic [2:0]           bdy_row;

  // VERTEX GEOMETRY
  logic [3:0]           v_p;
  logic [3:0]           v_px;
  logic [6:0][4:0]      next_w;
  logic [6:0][6:0]      next_s;
  logic [6:0]           next_valid;
  logic                 v_west;
  logic                 v_east;
  logic [2:0]           v_bdy_row;

  assign v_p  = slot_row(vertex_s);
  assign v_px = slot_px(vertex_s);
  assign v_west = (v_px == 4'd0);
  assign v_east = (v_px == 4'd11);
  assign v_bdy_row = v_p[3:1];

  always_comb begin
    logic [3:0] np;
    logic [3:0] nx;
    for (int d = 0; d < 4; d++) begin
      np = d[0] ? v_p + 4'd1 : v_p - 4'd1;
      nx = d[1] ? v_px + 4'd1 : v_px - 4'd1;
      next_valid[d] = (d[0] ? (v_p != 4'd13) : (v_p != 4'd0))
                      && (d[1] ? (v_px != 4'd11) : (v_px != 4'd0));
      next_w[d] = vertex_w;
      next_s[d] = check_slot(np, nx);
    end
    next_valid[4] = (vertex_w != oldest_slot);
    next_w[4]     = (vertex_w == 5'd0) ? 5'd23 : vertex_w - 5'd1;
    next_s[4]     = vertex_s;
    next_valid[5] = (vertex_w != newest_slot);
    next_w[5]     = (vertex_w == 5'd23) ? 5'd0 : vertex_w + 5'd1;
    next_s[5]     = vertex_s;
    next_valid[6] = v_west || v_east;
    next_w[6]     = vertex_w;
    next_s[6]     = 7'(BOUNDARY_SLOT);
  end

  // VERTEX WORD CHECK
  logic [7:0]  word_owner;
  logic        word_live;
  logic        owner_grows;

  assign word_owner  = rsp_word[29:22];
  assign word_live   = rsp_word[31];
  assign owner_grows = grow_vector[word_owner];

  // ISSUE
  logic [6:0]  issue_pending;
  logic [2:0]  issue_tag;
  logic        bdy_merged;

  assign bdy_merged = bdy_side ? merge[1] : merge[0];

  always_comb begin
    issue_pending = target_valid & ~target_issued;
    if (!bdy_merged) begin
      issue_pending[6] = 1'b0;
    end
    issue_tag = 3'd0;
    for (int t = 6; t >= 0; t--) begin
      if (issue_pending[t]) begin
        issue_tag = 3'(t);
      end
    end
  end

  always_comb begin
    req       = 1'b0;
    req_op    = OP_READ;
    req_addr  = vertex_addr(vertex_w, vertex_s);
    req_wdata = {2'b10, owner, stamp, owner_event};
    req_tag   = 3'd7;
    if (state == L_READ) begin
      req = 1'b1;
    end else if (state == L_WORK && |issue_pending) begin
      req      = 1'b1;
      req_op   = (issue_tag == 3'd6) ? OP_READ : OP_CLAIM;
      req_addr = vertex_addr(target_w[issue_tag], target_s[issue_tag]);
      req_tag  = issue_tag;
    end
  end

  // RESULT CLASSIFICATION
  // Region states and the stamp hold still during growth, so a response is classified on arrival.
  localparam logic [2:0] R_NONE  = 3'd0;
  localparam logic [2:0] R_PUSH  = 3'd1;
  localparam logic [2:0] R_ONE   = 3'd2;
  localparam logic [2:0] R_BOTH  = 3'd3;
  localparam logic [2:0] R_MARK  = 3'd4;
  localparam logic [2:0] R_BDY   = 3'd5;

  logic [7:0]  other;
  logic        other_retired;
  logic [2:0]  rsp_kind;
  logic        rsp_eligible;

  assign other         = rsp_word[29:22];
  assign other_retired = retired_vector[other];
  assign rsp_eligible  = bdy_side ? rsp_word[5'd7 + 5'(bdy_row)] : rsp_word[5'(bdy_row)];

  always_comb begin
    if (rsp_tag == 3'd6) begin
      rsp_kind = R_MARK;
    end else if (rsp_word == 32'd0) begin
      rsp_kind = R_PUSH;
    end else if (other == owner) begin
      rsp_kind = R_NONE;
    end else if (rsp_word[31:30] == 2'b10 && rsp_word[21:11] == stamp) begin
      rsp_kind = R_BOTH;
    end else if (rsp_word[31] && !other_retired) begin
      rsp_kind = R_ONE;
    end else begin
      rsp_kind = R_NONE;
    end
  end

  // RESULT HANDLING
  logic [6:0]  ready_set;
  logic [2:0]  handle_tag;
  logic [2:0]  handle_kind;
  logic        handle_any;
  logic        handle_done;

  assign ready_set = target_done & ~target_handled;
  assign handle_any = |ready_set;

  always_comb begin
    handle_tag = 3'd0;
    for (int t = 6; t >= 0; t--) begin
      if (ready_set[t]) begin
        handle_tag = 3'(t);
      end
    end
  end

  assign handle_kind = result_kind[handle_tag];

  always_comb begin
    push_valid    = 1'b0;
    push_entry    = {target_w[handle_tag], target_s[handle_tag]};
    touch_valid   = 1'b0;
    touch_kind    = TOUCH_ONE;
    touch_region  = owner;
    touch_other   = result_other[handle_tag];
    touch_vertex  = vertex_addr(target_w[handle_tag], target_s[handle_tag]);
    mark_valid    = 1'b0;
    mark_side     = bdy_side;
    mark_row      = bdy_row;
    mark_slot     = vertex_w;
    mark_eligible = result_eligible[handle_tag];
    handle_done   = 1'b0;
    if (state == L_WORK && handle_any) begin
      case (handle_kind)
        R_PUSH: begin
          push_valid  = 1'b1;
          handle_done = push_ready;
        end
        R_ONE: begin
          touch_valid = 1'b1;
          handle_done = touch_ready;
        end
        R_BOTH: begin
          touch_valid = 1'b1;
          touch_kind  = TOUCH_BOTH;
          handle_done = touch_ready;
        end
        R_MARK: begin
          mark_valid  = 1'b1;
          handle_done = mark_ready;
        end
        R_BDY: begin
          touch_valid = 1'b1;
          touch_kind  = TOUCH_BDY;
          touch_other = {4'd0, bdy_side, bdy_row};
          handle_done = touch_ready;
        end
        default: begin
          handle_done = 1'b1;
        end
      endcase
    end
  end

  // LANE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= L_IDLE;
      target_valid   <= '0;
      target_issued  <= '0;
      target_done    <= '0;
      target_handled <= '0;
    end else begin
      case (state)
        L_IDLE: begin
          if (pop_valid) begin
            state <= L_READ;
          end
        end
        L_READ: begin
          if (gnt) begin
            state <= L_WAIT;
          end
        end
        L_WAIT: begin
          if (rsp_valid) begin
            if (word_live && owner_grows) begin
              state <= L_WORK;
            end else begin
              state <= L_IDLE;
            end
            target_valid   <= next_valid;
            target_issued  <= '0;
            target_done    <= '0;
            target_handled <= '0;
            if (!(v_west ? merge[0] : merge[1])) begin
              target_issued[6] <= 1'b1;
              target_done[6]   <= next_valid[6];
            end
          end
        end
        L_WORK: begin
          if (gnt) begin
            target_issued[issue_tag] <= 1'b1;
          end
          if (rsp_valid) begin
            target_done[rsp_tag] <= 1'b1;
          end
          if (handle_done) begin
            target_handled[handle_tag] <= 1'b1;
          end
          if ((target_handled | (handle_done ? (7'd1 << handle_tag) : 7'd0)) == target_valid) begin
            state <= L_IDLE;
          end
        end
        default: begin
          state <= L_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == L_IDLE && pop_valid) begin
      vertex_w <= pop_entry[11:7];
      vertex_s <= pop_entry[6:0];
    end
    if (state == L_WAIT && rsp_valid) begin
      owner       <= word_owner;
      owner_event <= (rsp_word[31:30] == 2'b11) ? vertex_addr(vertex_w, vertex_s) : rsp_word[10:0];
      target_w    <= next_w;
      target_s    <= next_s;
      bdy_side    <= v_east;
      bdy_row     <= v_bdy_row;
    end
    if (state == L_WAIT && rsp_valid) begin
      result_kind[6] <= R_BDY;
    end
    if (rsp_valid && state == L_WORK) begin
      result_kind[rsp_tag]     <= rsp_kind;
      result_other[rsp_tag]    <= other;
      result_eligible[rsp_tag] <= rsp_eligible;
    end
  end

  assign pop_ready = (state == L_IDLE);
  assign busy      = (state != L_IDLE);

endmodule
