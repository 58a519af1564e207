// Shared sizes and encodings of the decoder.
package scd_pkg;

  // Shared with the top, and the helpers below use part of their intermediate values
  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off UNUSEDSIGNAL */

  // LATTICE AND WINDOW
  localparam int CHECKS      = 84;              // detectors of one basis a round
  localparam int SLOTS       = 85;              // checks and the boundary vertex
  localparam int BOUNDARY_SLOT = 84;
  localparam int WINDOW      = 24;              // rounds held
  localparam int QUBITS      = 169;
  localparam int BANKS       = 8;
  localparam int REGIONS     = 256;

  // MICROARCHITECTURE
  localparam int LANES       = 4;

  // VERTEX ADDRESS {bank, row} AND POINTER CODES
  localparam int VADDR_W     = 11;
  localparam logic [10:0] PTR_NONE     = 11'h7FF;
  localparam logic [10:0] PTR_BOUNDARY = 11'h6FF;
  localparam logic [10:0] PTR_SEAM     = 11'h5FF;

  // TILE LINKS
  localparam int LINK_W      = 64;
  localparam int ROUND_W     = 16;


  // REGION STATES
  localparam logic [1:0] ST_FREE     = 2'd0;
  localparam logic [1:0] ST_GROW     = 2'd1;
  localparam logic [1:0] ST_PAIRED   = 2'd2;
  localparam logic [1:0] ST_RETIRED  = 2'd3;

  // PARTNER AND PARENT KINDS
  localparam logic [1:0] KIND_NONE     = 2'd0;
  localparam logic [1:0] KIND_REGION   = 2'd1;
  localparam logic [1:0] KIND_BOUNDARY = 2'd2;
  localparam logic [1:0] KIND_SEAM     = 2'd3;

  // REGION TABLE ENTRY FIELDS
  localparam int RT_EVADDR   = 0;               // [10:0] event vertex address
  localparam int RT_WSLOT    = 11;              // [15:11] window slot
  localparam int RT_SLOT     = 16;              // [22:16] check slot
  localparam int RT_PKIND    = 23;              // [24:23] partner kind
  localparam int RT_PVAL     = 25;              // [32:25] partner ID or {side, row}
  localparam int RT_AKIND    = 33;              // [34:33] parent kind
  localparam int RT_AVAL     = 35;              // [42:35] parent ID or {side, row}
  localparam int RT_TVALID   = 43;
  localparam int RT_TMIN     = 44;              // [51:44] touch_min
  localparam int RT_BVALID   = 52;
  localparam int RT_BMIN     = 53;              // [56:53] bdy_min {side, row}

  // XBAR OPERATIONS
  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_CLAIM    = 2'd1;
  localparam logic [1:0] OP_OR       = 2'd2;
  localparam logic [1:0] OP_WRITE    = 2'd3;

  // TOUCH RECORD KINDS
  localparam logic [1:0] TOUCH_ONE   = 2'd0;    // (R, S)
  localparam logic [1:0] TOUCH_BOTH  = 2'd1;    // (R, S) and (S, R)
  localparam logic [1:0] TOUCH_BDY   = 2'd2;    // (R, boundary key)

  // SEAM MESSAGES
  localparam logic [1:0] MSG_CLAIM   = 2'b01;
  localparam logic [1:0] MSG_MARK    = 2'b10;
  localparam int SEAM_KEYS   = 168;             // 7 rows x 24 window slots
  localparam int PHASE_LIMIT = 30;

  // LATTICE HELPERS
  // Check row p = py + 1 (0 to 13) of a slot
  function automatic logic [3:0] slot_row(input logic [6:0] s);
    return 4'(s / 7'd6);
  endfunction

  function automatic logic [3:0] slot_px(input logic [6:0] s);
    logic [3:0] p;
    logic [2:0] k;
    p = 4'(s / 7'd6);
    k = 3'(s % 7'd6);
    return {k, ~p[0]};
  endfunction

  function automatic logic [6:0] check_slot(input logic [3:0] p, input logic [3:0] px);
    return 7'(p * 6 + {1'b0, px[3:1]});
  endfunction

  // Bank offset b0 of a slot, ((3 px - py) / 2) mod 8
  function automatic logic [2:0] slot_bank(input logic [6:0] s);
    logic [6:0] t;
    if (s == 7'(BOUNDARY_SLOT)) begin
      return 3'd0;
    end
    t = 7'(3 * slot_px(s)) + 7'd17 - 7'(slot_row(s));
    return t[3:1];
  endfunction

  // Bank offset b0 of the check in row p at px
  function automatic logic [2:0] check_bank(input logic [3:0] p, input logic [3:0] px);
    logic [6:0] t;
    t = 7'(3 * px) + 7'd17 - 7'(p);
    return t[3:1];
  endfunction

  // Vertex address from a slot whose bank offset is already known
  function automatic logic [10:0] vertex_addr_b0(input logic [4:0] w, input logic [6:0] s, input logic [2:0] b0);
    logic [2:0] bank;
    logic [7:0] row;
    bank = b0 + 3'(3 * w[2:0]);
    row  = 8'(85 * w[4:3]) + 8'(s);
    return {bank, row};
  endfunction

  function automatic logic [10:0] vertex_addr(input logic [4:0] w, input logic [6:0] s);
    logic [2:0] bank;
    logic [7:0] row;
    bank = slot_bank(s) + 3'(3 * w[2:0]);
    row  = 8'(85 * w[4:3]) + 8'(s);
    return {bank, row};
  endfunction

  // Check slot of a boundary row, {side, row}
  function automatic logic [6:0] key_slot(input logic side, input logic [2:0] row);
    if (side) begin
      return 7'(12 * row + 5);
    end
    return 7'(12 * row + 6);
  endfunction

  // Home boundary key of a check, {side, row}
  function automatic logic [3:0] home_key(input logic [6:0] s);
    logic [3:0] p;
    logic [3:0] px;
    logic [2:0] row;
    p  = slot_row(s);
    px = slot_px(s);
    row = (p[3:1] > 3'd6) ? 3'd6 : p[3:1];
    return {(px > 4'd5), row};
  endfunction

  // PRIORITY ENCODERS, lowest set bit first
  function automatic logic [3:0] first16(input logic [15:0] v);
    logic [7:0] v8;
    logic [3:0] v4;
    logic [1:0] v2;
    logic [3:0] index;
    index[3] = ~|v[7:0];
    v8 = index[3] ? v[15:8] : v[7:0];
    index[2] = ~|v8[3:0];
    v4 = index[2] ? v8[7:4] : v8[3:0];
    index[1] = ~|v4[1:0];
    v2 = index[1] ? v4[3:2] : v4[1:0];
    index[0] = ~v2[0];
    return index;
  endfunction

  function automatic logic [7:0] first256(input logic [255:0] v);
    logic [15:0]      group_any;
    logic [15:0][3:0] group_index;
    logic [3:0]       group;
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |v[g*16 +: 16];
      group_index[g] = first16(v[g*16 +: 16]);
    end
    group = first16(group_any);
    return {group, group_index[group]};
  endfunction

  function automatic logic [8:0] first512(input logic [511:0] v);
    logic [7:0] low;
    logic [7:0] high;
    low  = first256(v[255:0]);
    high = first256(v[511:256]);
    if (|v[255:0]) begin
      return {1'b0, low};
    end
    return {1'b1, high};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDPARAM */

endpackage
