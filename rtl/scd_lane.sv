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
  input  logic [511:0]  region_state,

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

  // RESPONSE REGISTER
  // Responses cross the crossbar on long wires, so they are registered before the
  // region-state lookups that classify them.
  logic                 response_valid;
  logic [2:0]           response_tag;
  logic [31:0]          response_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_tag  <= rsp_tag;
    response_word <= rsp_word;
  end
  logic [4:0]           vertex_w;
  logic [6:0]           vertex_s;
  logic [7:0]           owner;
  logic [10:0]          owner_event;
  logic [6:0]           target_valid;
  logic [6:0]           target_done;
  logic [6:0]           target_handled;
  logic [3:0][6:0]      target_s;           // space neighbours only, the others share the vertex slot
  logic [6:0][10:0]     target_addr;
  logic [10:0]          vertex_address;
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
  logic [6:0][10:0]     next_addr;
  logic [6:0]           next_valid;
  logic                 v_west;
  logic                 v_east;
  logic [2:0]           v_bdy_row;

  assign v_west = (v_px == 4'd0);
  assign v_east = (v_px == 4'd11);
  assign v_bdy_row = v_p[3:1];

  // Row and column are kept from the pop, so that no neighbour address needs a division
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
      next_addr[d] = vertex_addr_b0(vertex_w, next_s[d], check_bank(np, nx));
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
    next_addr[4]  = vertex_addr_b0(next_w[4], vertex_s, check_bank(v_p, v_px));
    next_addr[5]  = vertex_addr_b0(next_w[5], vertex_s, check_bank(v_p, v_px));
    next_addr[6]  = vertex_addr_b0(vertex_w, 7'(BOUNDARY_SLOT), 3'd0);
  end

  // VERTEX WORD CHECK
  logic [7:0]  word_owner;
  logic        word_live;
  logic        owner_grows;

  assign word_owner  = response_word[29:22];
  assign word_live   = response_word[31];
  assign owner_grows = (region_state[word_owner*2 +: 2] == ST_GROW);

  // ISSUE
  // The pending set, the lowest pending tag and its address are registered, so that
  // a request leaves the lane straight from flops. The boundary read of an unmerged
  // side is never pending.
  logic [6:0]       issue_pending;
  logic [2:0]       issue_tag;
  logic [10:0]      issue_addr;
  logic [6:0]       load_pending;
  logic [2:0]       load_tag;
  logic [6:0]       advance_pending;
  logic [2:0]       advance_tag;
  logic [6:0]       pending_next;
  logic [2:0]       tag_next;
  logic [10:0]      addr_next;

  function automatic logic [2:0] lowest7(input logic [6:0] v);
    logic [2:0] index;
    index = 3'd0;
    for (int t = 6; t >= 0; t--) begin
      if (v[t]) begin
        index = 3'(t);
      end
    end
    return index;
  endfunction

  // Both candidates are ready before the grant, which then only selects
  always_comb begin
    load_pending = next_valid;
    if (!(v_west ? merge[0] : merge[1])) begin
      load_pending[6] = 1'b0;
    end
    load_tag = lowest7(load_pending);
    advance_pending = issue_pending;
    advance_pending[issue_tag] = 1'b0;
    advance_tag = lowest7(advance_pending);
  end

  always_comb begin
    pending_next = issue_pending;
    tag_next     = issue_tag;
    addr_next    = issue_addr;
    if (state == L_WAIT && response_valid) begin
      pending_next = load_pending;
      tag_next     = load_tag;
      addr_next    = next_addr[load_tag];
    end else if (state == L_WORK && gnt) begin
      pending_next = advance_pending;
      tag_next     = advance_tag;
      addr_next    = target_addr[advance_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pending <= '0;
    end else begin
      issue_pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag  <= tag_next;
    issue_addr <= addr_next;
  end

  always_comb begin
    req       = 1'b0;
    req_op    = OP_READ;
    req_addr  = vertex_address;
    req_wdata = {2'b10, owner, stamp, owner_event};
    req_tag   = 3'd7;
    if (state == L_READ) begin
      req = 1'b1;
    end else if (state == L_WORK && |issue_pending) begin
      req      = 1'b1;
      req_op   = (issue_tag == 3'd6) ? OP_READ : OP_CLAIM;
      req_addr = issue_addr;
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

  assign other         = response_word[29:22];
  assign other_retired = (region_state[other*2 +: 2] == ST_RETIRED);
  assign rsp_eligible  = bdy_side ? response_word[5'd7 + 5'(bdy_row)] : response_word[5'(bdy_row)];

  always_comb begin
    if (response_tag == 3'd6) begin
      rsp_kind = R_MARK;
    end else if (response_word == 32'd0) begin
      rsp_kind = R_PUSH;
    end else if (other == owner) begin
      rsp_kind = R_NONE;
    end else if (response_word[31:30] == 2'b10 && response_word[21:11] == stamp) begin
      rsp_kind = R_BOTH;
    end else if (response_word[31] && !other_retired) begin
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

  logic [6:0]  done_next;
  logic [6:0]  handled_next;
  logic [6:0]  ready_next;

  assign ready_set  = target_done & ~target_handled;
  assign handle_any = |ready_set;

  // The next result to hand on is picked a cycle ahead from the next done and handled sets
  always_comb begin
    done_next    = target_done;
    handled_next = target_handled;
    if (state == L_WAIT && response_valid) begin
      done_next    = '0;
      handled_next = '0;
      if (!(v_west ? merge[0] : merge[1])) begin
        done_next[6] = next_valid[6];
      end
    end else if (state == L_WORK) begin
      if (response_valid) begin
        done_next[response_tag] = 1'b1;
      end
      if (handle_done) begin
        handled_next[handle_tag] = 1'b1;
      end
    end
    ready_next = done_next & ~handled_next;
  end

  always_ff @(posedge clk) begin
    handle_tag <= 3'd0;
    for (int t = 6; t >= 0; t--) begin
      if (ready_next[t]) begin
        handle_tag <= 3'(t);
      end
    end
  end

  assign handle_kind = result_kind[handle_tag];

  always_comb begin
    push_valid    = 1'b0;
    push_entry    = {next_w[handle_tag], (handle_tag < 3'd4) ? target_s[handle_tag[1:0]] : next_s[handle_tag]};
    touch_valid   = 1'b0;
    touch_kind    = TOUCH_ONE;
    touch_region  = owner;
    touch_other   = result_other[handle_tag];
    touch_vertex  = target_addr[handle_tag];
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
          if (response_valid) begin
            if (word_live && owner_grows) begin
              state <= L_WORK;
            end else begin
              state <= L_IDLE;
            end
            target_valid   <= next_valid;
            target_done    <= done_next;
            target_handled <= handled_next;
          end
        end
        L_WORK: begin
          target_done    <= done_next;
          target_handled <= handled_next;
          if (handled_next == target_valid) begin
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
      vertex_w       <= pop_entry[11:7];
      vertex_s       <= pop_entry[6:0];
      v_p            <= slot_row(pop_entry[6:0]);
      v_px           <= slot_px(pop_entry[6:0]);
      vertex_address <= vertex_addr(pop_entry[11:7], pop_entry[6:0]);
    end
    if (state == L_WAIT && response_valid) begin
      owner       <= word_owner;
      owner_event <= (response_word[31:30] == 2'b11) ? vertex_address : response_word[10:0];
      target_s    <= next_s[3:0];
      target_addr <= next_addr;
      bdy_side    <= v_east;
      bdy_row     <= v_bdy_row;
    end
    if (state == L_WAIT && response_valid) begin
      result_kind[6] <= R_BDY;
    end
    if (response_valid && state == L_WORK) begin
      result_kind[response_tag]     <= rsp_kind;
      result_other[response_tag]    <= other;
      result_eligible[response_tag] <= rsp_eligible;
    end
  end

  assign pop_ready = (state == L_IDLE);
  assign busy      = (state != L_IDLE);

endmodule
