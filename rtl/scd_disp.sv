// Dispatcher: a round FIFO and a link slice for each tile.
module scd_disp #(
  parameter int DEPTH = 2                      // rounds a FIFO holds
) (
  input  logic         clk,
  input  logic [7:0]   link_rst_n,             // synchronized core reset at each tile
  input  logic         scan_en,

  // ROUNDS FROM THE INGRESS
  input  logic [7:0]   push_valid,             // one-hot tile
  input  logic [15:0]  push_first,
  input  logic [15:0]  push_number,
  input  logic [83:0]  push_events,
  output logic [7:0]   pop,

  // DISPATCH LINKS, TILE t IN BITS [64 t +: 64]
  output logic [511:0] disp_data,
  output logic [7:0]   disp_valid,
  input  logic [7:0]   disp_ready
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  for (genvar tile = 0; tile < 8; tile++) begin : gen_tile
    logic [115:0]       entry [DEPTH];
    logic [PTR_W-1:0]   write_ptr;
    logic [PTR_W-1:0]   read_ptr;
    logic [COUNT_W-1:0] count;
    logic               beat;
    logic [115:0]       head;
    logic               fresh;                 // no round of the head entry sent yet
    logic [15:0]        next_round;
    logic [15:0]        round_id;
    logic               last_round;
    logic [83:0]        events;
    logic [63:0]        beat_data;
    logic               link_valid;
    logic               link_ready;
    logic               accept;
    logic               round_done;
    logic               entry_done;
    logic               popped;
    logic               rst_n;

    assign rst_n = link_rst_n[tile];

    // ROUND STORE
    for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
      scd_reg #(
        .WIDTH (116)
      ) u_entry (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (push_valid[tile] & (write_ptr == PTR_W'(index))),
        .d       ({push_first, push_number, push_events}),
        .q       (entry[index])
      );
    end

    // BEAT SELECT
    // An entry's rounds go out in order, empty up to its last round.
    assign head       = entry[read_ptr];
    assign round_id   = fresh ? head[115:100] : next_round;
    assign last_round = (round_id == head[99:84]);
    assign events     = head[83:0] & {84{last_round}};
    assign beat_data  = beat ? {16'd0, round_id, 12'd0, events[83:64]} : events[63:0];
    assign link_valid = (count != '0);
    assign accept     = link_valid & link_ready;
    assign round_done = accept & beat;
    assign entry_done = round_done & last_round;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
        beat      <= 1'b0;
        fresh     <= 1'b1;
        popped    <= 1'b0;
      end else begin
        if (push_valid[tile]) begin
          write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        end
        if (entry_done) begin
          read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        end
        if (push_valid[tile] & ~entry_done) begin
          count <= count + 1'b1;
        end else if (entry_done & ~push_valid[tile]) begin
          count <= count - 1'b1;
        end
        if (accept) begin
          beat <= ~beat;
        end
        if (round_done) begin
          fresh <= last_round;
        end
        popped <= entry_done;
      end
    end

    scd_reg #(
      .WIDTH (16)
    ) u_next_round (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (round_done),
      .d       (round_id + 16'd1),
      .q       (next_round)
    );

    assign pop[tile] = popped;

    // LINK SLICE AT THE TILE
    scd_slice #(
      .WIDTH (64)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_data   (beat_data),
      .in_valid  (link_valid),
      .in_ready  (link_ready),
      .out_data  (disp_data[64*tile +: 64]),
      .out_valid (disp_valid[tile]),
      .out_ready (disp_ready[tile])
    );
  end

endmodule
