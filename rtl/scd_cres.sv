// Collision resolver: region table, region states, resolution and commits.
module scd_cres
  import scd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  output logic [511:0]  region_state,
  output logic          any_grow,
  output logic [7:0]    free_id,
  output logic [8:0]    free_count,
  output logic          idle,
  output logic          ready,

  // MEMORY CLEAR AND INTAKE
  input  logic          clear_en,
  input  logic [7:0]    clear_addr,
  input  logic          alloc_valid,
  input  logic [7:0]    alloc_id,
  input  logic [63:0]   alloc_entry,

  // TOUCH RECORDS
  input  logic          touch_valid,
  input  logic          touch_enable,
  input  logic [1:0]    touch_kind,
  input  logic [7:0]    touch_region,
  input  logic [7:0]    touch_other,
  input  logic [10:0]   touch_vertex,
  output logic          touch_ready,

  // PHASE COMMANDS
  input  logic          phase_start,
  input  logic          resolve_start,
  input  logic          stall_start,
  input  logic          stall_counted,
  input  logic          seam_pair_valid,
  input  logic [7:0]    seam_pair_id,
  input  logic [3:0]    seam_pair_key,

  // TIE RECHECK READS
  output logic          bank_read,
  output logic [10:0]   bank_addr,
  input  logic [255:0]  bank_rdata,

  // WRITEBACK ACCESS
  input  logic          pwb_read,
  input  logic [7:0]    pwb_read_id,
  output logic [63:0]   pwb_rdata,
  input  logic          pwb_state_write,
  input  logic [7:0]    pwb_state_id,
  input  logic [1:0]    pwb_state_value,

  output logic [15:0]   stat_stall_pairs,
  output logic [15:0]   stat_search_fail
);

  typedef enum logic [4:0] {
    C_IDLE,
    C_TOUCH_READ,
    C_TOUCH_WAIT,
    C_TOUCH_WRITE,
    C_RC_PICK,
    C_RC_WAIT1,
    C_RC_WAIT2,
    C_RC_DATA,
    C_RES_PICK,
    C_RES_CHECK,
    C_RES_R_WAIT,
    C_RES_R,
    C_RES_S_WAIT,
    C_RES_S,
    C_RES_T_WAIT,
    C_RES_T,
    C_RES_U_WAIT,
    C_RES_U,
    C_RES_W_WAIT,
    C_RES_W,
    C_RES_FAIL,
    C_RES_COMMIT,
    C_RES_STEP2,
    C_RES_STEP3,
    C_STALL_PICK,
    C_STALL_CHECK,
    C_STALL_WAIT,
    C_STALL_WRITE,
    C_SEAM_WAIT,
    C_SEAM_WRITE
  } cres_state_t;

  cres_state_t  state;

  // REGION STATES
  logic [255:0] grow_vector;
  logic [255:0] free_vector;
  logic [255:0] flagged;
  logic         state_we;
  logic [7:0]   state_id;
  logic [1:0]   state_value;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      grow_vector[i] = (region_state[i*2 +: 2] == ST_GROW);
      free_vector[i] = (region_state[i*2 +: 2] == ST_FREE);
    end
  end

  assign any_grow = |grow_vector;

  // Allocations are at least two cycles apart and no region is freed during intake, so
  // the lowest free ID is taken from a register.
  always_ff @(posedge clk) begin
    free_id <= first256(free_vector);
  end

  function automatic logic [1:0] state_of(input logic [511:0] states, input logic [7:0] id);
    return states[id*2 +: 2];
  endfunction

  // REGION TABLE PORT
  logic         rt_en;
  logic         rt_we;
  logic [7:0]   rt_addr;
  logic [63:0]  rt_wdata;
  logic [63:0]  rt_rdata;
  logic         rt_read_stage1;
  logic [63:0]  rdata_q;

  logic         fsm_en;
  logic         fsm_we;
  logic [7:0]   fsm_addr;
  logic [63:0]  fsm_wdata;

  always_comb begin
    rt_en    = fsm_en;
    rt_we    = fsm_we;
    rt_addr  = fsm_addr;
    rt_wdata = fsm_wdata;
    if (clear_en) begin
      rt_en    = 1'b1;
      rt_we    = 1'b1;
      rt_addr  = clear_addr;
      rt_wdata = '0;
    end else if (alloc_valid) begin
      rt_en    = 1'b1;
      rt_we    = 1'b1;
      rt_addr  = alloc_id;
      rt_wdata = alloc_entry;
    end else if (pwb_read) begin
      rt_en    = 1'b1;
      rt_we    = 1'b0;
      rt_addr  = pwb_read_id;
    end
  end

  scd_sram_reg u_table (
    .clk   (clk),
    .enable(rt_en),
    .write (rt_we),
    .addr  (rt_addr),
    .wdata (rt_wdata),
    .rdata (rt_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_read_stage1 <= 1'b0;
    end else begin
      rt_read_stage1 <= rt_en && !rt_we;
    end
  end

  logic rdata_clk;

  scd_cg u_rdata_cg (
    .clk        (clk),
    .enable     (rt_read_stage1 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= rt_rdata;
  end

  assign pwb_rdata = rdata_q;

  // WORKING REGISTERS
  logic [7:0]   id_r;
  logic [7:0]   id_s;
  logic [7:0]   id_t;
  logic [7:0]   id_u;
  logic [7:0]   id_w;
  logic [63:0]  entry_r;
  logic [63:0]  entry_s;
  logic [63:0]  entry_t;
  logic [63:0]  entry_w;
  logic [2:0]   level;
  logic [2:0]   commit_index;
  logic         searched;
  logic [1:0]   touch_kind_q;
  logic [7:0]   touch_other_q;
  logic         touch_second;
  logic         count_stall;

  // TIE RECHECKS
  // A region that lost a same-phase tie must also touch the final owner of the vertex,
  // which a later, lower claimer can still change. Those touches are made once growth is over.
  localparam int RC_DEPTH = 16;
  logic [RC_DEPTH-1:0][18:0] recheck;
  logic [3:0]   recheck_head;
  logic [3:0]   recheck_tail;
  logic [4:0]   recheck_count;
  logic         recheck_push;
  logic         recheck_pop;
  logic         in_recheck;
  logic [10:0]  recheck_vertex;
  logic [7:0]   recheck_loser;
  logic [7:0]   recheck_owner;

  assign recheck_push   = touch_ready && touch_kind == TOUCH_BOTH && recheck_count != 5'(RC_DEPTH);
  assign recheck_pop    = (state == C_RC_DATA);
  assign recheck_loser  = recheck[recheck_head][18:11];
  assign recheck_vertex = recheck[recheck_head][10:0];
  assign recheck_owner  = bank_rdata[recheck_vertex[10:8]*32 + 22 +: 8];
  assign bank_read      = (state == C_RC_PICK) && (recheck_count != 5'd0);
  assign bank_addr      = recheck_vertex;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recheck_head  <= '0;
      recheck_tail  <= '0;
      recheck_count <= '0;
    end else begin
      recheck_count <= recheck_count + 5'(recheck_push) - 5'(recheck_pop);
      if (recheck_push) begin
        recheck_tail <= recheck_tail + 4'd1;
      end
      if (recheck_pop) begin
        recheck_head <= recheck_head + 4'd1;
      end
    end
  end

  logic recheck_clk;

  scd_cg u_recheck_cg (
    .clk        (clk),
    .enable     (recheck_push | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (recheck_clk)
  );

  always_ff @(posedge recheck_clk) begin
    if (recheck_push) begin
      recheck[recheck_tail] <= {(touch_region > touch_other) ? touch_region : touch_other, touch_vertex};
    end
  end

  // Touch record merge
  logic [63:0]  touch_entry;
  always_comb begin
    touch_entry = rdata_q;
    if (!flagged[id_r]) begin
      touch_entry[RT_TVALID] = 1'b0;
      touch_entry[RT_BVALID] = 1'b0;
    end
    if (touch_kind_q == TOUCH_BDY) begin
      if (!touch_entry[RT_BVALID] || touch_other_q[3:0] < touch_entry[RT_BMIN +: 4]) begin
        touch_entry[RT_BMIN +: 4] = touch_other_q[3:0];
      end
      touch_entry[RT_BVALID] = 1'b1;
    end else begin
      if (!touch_entry[RT_TVALID] || touch_other_q < touch_entry[RT_TMIN +: 8]) begin
        touch_entry[RT_TMIN +: 8] = touch_other_q;
      end
      touch_entry[RT_TVALID] = 1'b1;
    end
  end

  // Search decisions on the word just read
  logic [1:0]   data_pkind;
  logic [7:0]   data_pval;
  logic [1:0]   data_akind;
  logic [7:0]   data_aval;
  logic [7:0]   first_flagged;
  logic [7:0]   first_grow;
  logic [7:0]   touched;
  logic [7:0]   pick_id;
  logic         pick_any;
  logic         pick_grows;

  assign data_pkind    = rdata_q[RT_PKIND +: 2];
  assign data_pval     = rdata_q[RT_PVAL +: 8];
  assign data_akind    = rdata_q[RT_AKIND +: 2];
  assign data_aval     = rdata_q[RT_AVAL +: 8];
  assign first_flagged = first256(flagged);
  assign first_grow    = first256(grow_vector);
  assign touched       = rdata_q[RT_TMIN +: 8];

  // One state lookup serves the pick check and the first two search hops
  logic [7:0]   lookup_id;
  logic [1:0]   lookup_state;
  always_comb begin
    case (state)
      C_RES_CHECK: lookup_id = pick_id;
      C_RES_R:     lookup_id = touched;
      default:     lookup_id = data_aval;
    endcase
  end
  assign lookup_state = state_of(region_state, lookup_id);
  assign pick_grows   = (lookup_state == ST_GROW);

  // Commit writes, one region a cycle
  logic [7:0]   commit_id;
  logic [63:0]  commit_entry;
  logic         commit_last;
  always_comb begin
    commit_id    = id_r;
    commit_entry = entry_r;
    case (commit_index)
      3'd0: begin
        commit_id = id_r;
        commit_entry = entry_r;
        commit_entry[RT_PKIND +: 2] = KIND_REGION;
        commit_entry[RT_PVAL +: 8]  = id_s;
        if (entry_r[RT_BVALID] && entry_r[RT_AKIND +: 2] == KIND_NONE) begin
          commit_entry[RT_AKIND +: 2] = KIND_BOUNDARY;
          commit_entry[RT_AVAL +: 8]  = {4'd0, entry_r[RT_BMIN +: 4]};
        end
      end
      3'd1: begin
        commit_id = id_s;
        commit_entry = entry_s;
        commit_entry[RT_PKIND +: 2] = KIND_REGION;
        commit_entry[RT_PVAL +: 8]  = id_r;
      end
      3'd2: begin
        commit_id = id_t;
        commit_entry = entry_t;
        if (level == 3'd2) begin
          commit_entry[RT_PKIND +: 2] = KIND_BOUNDARY;
          commit_entry[RT_PVAL +: 8]  = entry_t[RT_AVAL +: 8];
        end else begin
          commit_entry[RT_PKIND +: 2] = KIND_REGION;
          commit_entry[RT_PVAL +: 8]  = id_u;
        end
      end
      3'd3: begin
        commit_id = id_u;
        commit_entry = entry_w;
        commit_entry[RT_PKIND +: 2] = KIND_REGION;
        commit_entry[RT_PVAL +: 8]  = id_t;
      end
      default: begin
        commit_id = id_w;
        commit_entry = rdata_q;
        commit_entry[RT_PKIND +: 2] = KIND_BOUNDARY;
        commit_entry[RT_PVAL +: 8]  = rdata_q[RT_AVAL +: 8];
      end
    endcase
  end
  assign commit_last = (commit_index == level);

  // CONTROL
  always_comb begin
    fsm_en      = 1'b0;
    fsm_we      = 1'b0;
    fsm_addr    = id_r;
    fsm_wdata   = '0;
    state_we    = 1'b0;
    state_id    = id_r;
    state_value = ST_PAIRED;
    touch_ready = 1'b0;
    case (state)
      C_IDLE: begin
        // Lanes only touch during growth, when the clear, intake and writeback ports are quiet.
        // The registered growth state stands in for those late requests.
        if (touch_valid && touch_enable) begin
          touch_ready = 1'b1;
          fsm_en      = 1'b1;
          fsm_addr    = touch_region;
        end else if (seam_pair_valid) begin
          fsm_en   = 1'b1;
          fsm_addr = seam_pair_id;
        end
      end
      C_TOUCH_READ: begin
        fsm_en = 1'b1;
      end
      C_TOUCH_WRITE: begin
        fsm_en    = 1'b1;
        fsm_we    = 1'b1;
        fsm_wdata = touch_entry;
      end
      C_RES_CHECK: begin
        if (pick_any && pick_grows) begin
          fsm_en   = 1'b1;
          fsm_addr = pick_id;
        end
      end
      C_RES_R: begin
        if (rdata_q[RT_TVALID] && (lookup_state == ST_GROW || lookup_state == ST_PAIRED)) begin
          fsm_en   = 1'b1;
          fsm_addr = touched;
        end
      end
      C_RES_S: begin
        if (data_pkind == KIND_REGION) begin
          fsm_en   = 1'b1;
          fsm_addr = data_pval;
        end
      end
      C_RES_T: begin
        if (data_akind == KIND_REGION && data_aval != id_r && data_aval != id_s
            && lookup_state != ST_RETIRED) begin
          fsm_en   = 1'b1;
          fsm_addr = data_aval;
        end
      end
      C_RES_U: begin
        if (data_pkind == KIND_REGION && data_pval != id_r && data_pval != id_s
            && data_pval != id_t) begin
          fsm_en   = 1'b1;
          fsm_addr = data_pval;
        end
      end
      C_RES_COMMIT: begin
        fsm_en      = 1'b1;
        fsm_we      = 1'b1;
        fsm_addr    = commit_id;
        fsm_wdata   = commit_entry;
        state_we    = 1'b1;
        state_id    = commit_id;
      end
      C_RES_STEP2: begin
        if (entry_r[RT_BVALID]) begin
          fsm_en    = 1'b1;
          fsm_we    = 1'b1;
          fsm_wdata = entry_r;
          fsm_wdata[RT_PKIND +: 2] = KIND_BOUNDARY;
          fsm_wdata[RT_PVAL +: 8]  = {4'd0, entry_r[RT_BMIN +: 4]};
          state_we  = 1'b1;
        end
      end
      C_RES_STEP3: begin
        if (entry_s[RT_AKIND +: 2] == KIND_NONE) begin
          fsm_en    = 1'b1;
          fsm_we    = 1'b1;
          fsm_addr  = id_s;
          fsm_wdata = entry_s;
          fsm_wdata[RT_AKIND +: 2] = KIND_REGION;
          fsm_wdata[RT_AVAL +: 8]  = id_r;
        end
      end
      C_STALL_CHECK: begin
        if (pick_any) begin
          fsm_en   = 1'b1;
          fsm_addr = pick_id;
        end
      end
      C_STALL_WRITE: begin
        fsm_en    = 1'b1;
        fsm_we    = 1'b1;
        fsm_wdata = rdata_q;
        fsm_wdata[RT_PKIND +: 2] = KIND_BOUNDARY;
        fsm_wdata[RT_PVAL +: 8]  = {4'd0, home_key(rdata_q[RT_SLOT +: 7])};
        state_we  = 1'b1;
      end
      C_SEAM_WRITE: begin
        fsm_en    = 1'b1;
        fsm_we    = 1'b1;
        fsm_wdata = rdata_q;
        fsm_wdata[RT_PKIND +: 2] = KIND_SEAM;
        fsm_wdata[RT_PVAL +: 8]  = {4'd0, touch_other_q[3:0]};
        state_we  = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= C_IDLE;
      flagged          <= '0;
      stat_stall_pairs <= '0;
      stat_search_fail <= '0;
      level            <= '0;
      commit_index     <= '0;
      searched         <= 1'b0;
      touch_second     <= 1'b0;
      count_stall      <= 1'b0;
      in_recheck       <= 1'b0;
    end else begin
      if (phase_start) begin
        flagged <= '0;
      end
      case (state)
        C_IDLE: begin
          if (touch_ready) begin
            id_r          <= touch_region;
            touch_kind_q  <= touch_kind;
            touch_other_q <= touch_other;
            touch_second  <= 1'b0;
            state         <= C_TOUCH_WAIT;
          end else if (seam_pair_valid) begin
            id_r          <= seam_pair_id;
            touch_other_q <= {4'd0, seam_pair_key};
            state         <= C_SEAM_WAIT;
          end else if (resolve_start) begin
            state <= C_RC_PICK;
          end else if (stall_start) begin
            count_stall <= stall_counted;
            state       <= C_STALL_PICK;
          end
        end

        // TOUCH RECORD
        C_TOUCH_READ: begin
          state <= C_TOUCH_WAIT;
        end
        C_TOUCH_WAIT: begin
          state <= C_TOUCH_WRITE;
        end
        C_TOUCH_WRITE: begin
          flagged[id_r] <= 1'b1;
          if (touch_kind_q == TOUCH_BOTH && !touch_second) begin
            id_r          <= touch_other_q;
            touch_other_q <= id_r;
            touch_second  <= 1'b1;
            state         <= C_TOUCH_READ;
          end else begin
            state <= in_recheck ? C_RC_PICK : C_IDLE;
          end
        end

        // TIE RECHECKS
        C_RC_PICK: begin
          in_recheck <= 1'b0;
          if (recheck_count == 5'd0) begin
            state <= C_RES_PICK;
          end else begin
            state <= C_RC_WAIT1;
          end
        end
        C_RC_WAIT1: begin
          state <= C_RC_WAIT2;
        end
        C_RC_WAIT2: begin
          state <= C_RC_DATA;
        end
        C_RC_DATA: begin
          id_r          <= recheck_loser;
          touch_kind_q  <= TOUCH_ONE;
          touch_other_q <= recheck_owner;
          touch_second  <= 1'b0;
          if (recheck_owner != recheck_loser) begin
            in_recheck <= 1'b1;
            state      <= C_TOUCH_READ;
          end else begin
            state <= C_RC_PICK;
          end
        end

        // LOCAL RESOLUTION
        // The lowest flagged region is registered before its state and table entry are read
        C_RES_PICK: begin
          pick_id  <= first_flagged;
          pick_any <= |flagged;
          if (|flagged) begin
            flagged[first_flagged] <= 1'b0;
          end
          state <= C_RES_CHECK;
        end
        C_RES_CHECK: begin
          id_r <= pick_id;
          if (!pick_any) begin
            state <= C_IDLE;
          end else if (pick_grows) begin
            state <= C_RES_R_WAIT;
          end else begin
            state <= C_RES_PICK;
          end
        end
        C_RES_R_WAIT: begin
          state <= C_RES_R;
        end
        C_RES_R: begin
          id_s     <= touched;
          searched <= 1'b0;
          if (fsm_en) begin
            searched <= 1'b1;
            state    <= C_RES_S_WAIT;
          end else begin
            state <= C_RES_STEP2;
          end
        end
        C_RES_S_WAIT: begin
          state <= C_RES_S;
        end
        C_RES_S: begin
          id_t    <= data_pval;
          level   <= 3'd1;
          if (data_pkind == KIND_REGION) begin
            state <= C_RES_T_WAIT;
          end else if (data_pkind == KIND_SEAM) begin
            state <= C_RES_FAIL;
          end else begin
            commit_index <= '0;
            state        <= C_RES_COMMIT;
          end
        end
        C_RES_T_WAIT: begin
          state <= C_RES_T;
        end
        C_RES_T: begin
          id_u    <= data_aval;
          level   <= 3'd2;
          if (fsm_en) begin
            state <= C_RES_U_WAIT;
          end else if (data_akind == KIND_BOUNDARY) begin
            commit_index <= '0;
            state        <= C_RES_COMMIT;
          end else begin
            state <= C_RES_FAIL;
          end
        end
        C_RES_U_WAIT: begin
          state <= C_RES_U;
        end
        C_RES_U: begin
          id_w    <= data_pval;
          level   <= 3'd3;
          if (fsm_en) begin
            state <= C_RES_W_WAIT;
          end else if (data_pkind == KIND_NONE || data_pkind == KIND_BOUNDARY) begin
            commit_index <= '0;
            state        <= C_RES_COMMIT;
          end else begin
            state <= C_RES_FAIL;
          end
        end
        C_RES_W_WAIT: begin
          state <= C_RES_W;
        end
        C_RES_W: begin
          level <= 3'd4;
          if (data_akind == KIND_BOUNDARY) begin
            commit_index <= '0;
            state        <= C_RES_COMMIT;
          end else begin
            state <= C_RES_FAIL;
          end
        end
        C_RES_FAIL: begin
          if (stat_search_fail != 16'hFFFF) begin
            stat_search_fail <= stat_search_fail + 16'd1;
          end
          state <= C_RES_STEP2;
        end
        C_RES_COMMIT: begin
          commit_index <= commit_index + 3'd1;
          if (commit_last) begin
            state <= C_RES_PICK;
          end
        end
        C_RES_STEP2: begin
          if (searched) begin
            state <= C_RES_STEP3;
          end else begin
            state <= C_RES_PICK;
          end
        end
        C_RES_STEP3: begin
          state <= C_RES_PICK;
        end

        // STALL, PHASE LIMIT AND OVERFLOW PAIRS
        C_STALL_PICK: begin
          pick_id  <= first_grow;
          pick_any <= any_grow;
          state    <= C_STALL_CHECK;
        end
        C_STALL_CHECK: begin
          id_r <= pick_id;
          if (pick_any) begin
            state <= C_STALL_WAIT;
          end else begin
            state <= C_IDLE;
          end
        end
        C_STALL_WAIT: begin
          state <= C_STALL_WRITE;
        end
        C_STALL_WRITE: begin
          if (count_stall && stat_stall_pairs != 16'hFFFF) begin
            stat_stall_pairs <= stat_stall_pairs + 16'd1;
          end
          state <= C_STALL_PICK;
        end

        // SEAM PAIR
        C_SEAM_WAIT: begin
          state <= C_SEAM_WRITE;
        end
        C_SEAM_WRITE: begin
          state <= C_IDLE;
        end
        default: begin
          state <= C_IDLE;
        end
      endcase
    end
  end

  // SEARCH ENTRIES
  // Each entry is loaded in one search state only, so each has its own clock gate
  logic [3:0]  entry_load;
  logic [3:0]  entry_clk;

  assign entry_load = {state == C_RES_U, state == C_RES_T, state == C_RES_S, state == C_RES_R};

  for (genvar e = 0; e < 4; e++) begin : g_entry_cg
    scd_cg u_entry_cg (
      .clk        (clk),
      .enable     (entry_load[e] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );
  end

  always_ff @(posedge entry_clk[0]) entry_r <= rdata_q;
  always_ff @(posedge entry_clk[1]) entry_s <= rdata_q;
  always_ff @(posedge entry_clk[2]) entry_t <= rdata_q;
  always_ff @(posedge entry_clk[3]) entry_w <= rdata_q;

  // STATE ARRAY
  logic       write_any;
  logic [7:0] write_id;
  logic [1:0] write_value;

  always_comb begin
    write_any   = alloc_valid || pwb_state_write || state_we;
    write_id    = state_id;
    write_value = state_value;
    if (alloc_valid) begin
      write_id    = alloc_id;
      write_value = ST_GROW;
    end else if (pwb_state_write) begin
      write_id    = pwb_state_id;
      write_value = pwb_state_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_state <= '0;
      free_count   <= 9'd256;
    end else begin
      if (write_any) begin
        for (int r = 0; r < 256; r++) begin
          if (write_id == 8'(r)) begin
            region_state[r*2 +: 2] <= write_value;
          end
        end
      end
      free_count <= free_count - 9'(alloc_valid) + 9'(pwb_state_write && pwb_state_value == ST_FREE);
    end
  end

  assign ready = (state == C_IDLE);
  // The window manager asks for idle only in states that never start a resolution or stall
  assign idle = (state == C_IDLE) && !touch_valid && !seam_pair_valid;

endmodule
