// Scan shift bench for the tile or the top netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int CHAINS = 4;
  localparam int WINDOW = 64;            // bits fitted when a chain fails
  localparam realtime PERIOD = 10ns;     // 100 MHz shift clock

  // CHAIN DESCRIPTION
  int length [CHAINS];
  bit inverting [CHAINS];
  int margin = 100;
  int unsigned seed = 32'h5ca1_ab1e;
  int cycles;

  // DESIGN
  // The resets stay released. test_mode takes them past the synchronizers and
  // no scan flop has an asynchronous reset, so they cannot disturb a shift.
  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;

`ifdef SCAN_TOP
  wire         syn_tready;
  wire  [63:0] cor_tdata;
  wire         cor_tvalid;
  wire         cor_tlast;
  wire  [7:0]  ring_out;

  scd_top dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .syn_tdata  (128'b0),
    .syn_tvalid (1'b0),
    .syn_tlast  (1'b0),
    .syn_tready (syn_tready),
    .cor_tdata  (cor_tdata),
    .cor_tvalid (cor_tvalid),
    .cor_tlast  (cor_tlast),
    .cor_tready (1'b0),
    .ring_in    (8'b0),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  wire         disp_ready;
  wire  [63:0] res_data;
  wire         res_valid;
  wire  [7:0]  ring_out;
  wire         seam_w_rx_credit;
  wire  [63:0] seam_w_tx_data;
  wire         seam_w_tx_valid;
  wire         seam_e_rx_credit;
  wire  [63:0] seam_e_tx_data;
  wire         seam_e_tx_valid;

  scd_tile dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .disp_data        (64'b0),
    .disp_valid       (1'b0),
    .disp_ready       (disp_ready),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .res_ready        (1'b0),
    .ring_in          (8'b0),
    .ring_out         (ring_out),
    .seam_w_rx_data   (64'b0),
    .seam_w_rx_valid  (1'b0),
    .seam_w_rx_credit (seam_w_rx_credit),
    .seam_w_tx_data   (seam_w_tx_data),
    .seam_w_tx_valid  (seam_w_tx_valid),
    .seam_w_tx_credit (1'b0),
    .seam_e_rx_data   (64'b0),
    .seam_e_rx_valid  (1'b0),
    .seam_e_rx_credit (seam_e_rx_credit),
    .seam_e_tx_data   (seam_e_tx_data),
    .seam_e_tx_valid  (seam_e_tx_valid),
    .seam_e_tx_credit (1'b0),
    .seam_w_present   (1'b0),
    .seam_e_present   (1'b0),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // PATTERN
  logic [3:0] stimulus [];
  logic [3:0] observed [];

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string polarity_name(bit inverted);
    return inverted ? "inverting" : "not inverting";
  endfunction

  // Finds the delay and polarity that explain the last bits a chain gave.
  function automatic string fit(int chain);
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = cycles - WINDOW; cycle < cycles && fits; cycle++) begin
          fits = (observed[cycle][chain] === (stimulus[cycle - delay][chain] ^ polarity[0]));
        end
        if (fits) begin
          return $sformatf("its output fits %0d flops, %s", delay, polarity_name(polarity[0]));
        end
      end
    end
    return "its output fits no chain";
  endfunction

  // SHIFT
  initial begin
    int unsigned state;
    int longest;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan_shift bench FAIL no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverting%0d=%%d", chain), value)) begin
        $display("scan_shift bench FAIL no polarity for chain %0d", chain);
        $finish;
      end
      inverting[chain] = value[0];
    end
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + margin;
    stimulus = new[cycles];
    observed = new[cycles];
    state = (seed == 0) ? 32'h1 : seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = next_random(state);
      stimulus[cycle] = state[3:0];
    end

    // Inputs change in the low phase of both clocks, and scan_out is read
    // just before, so observed[c] is the state after c shift edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      observed[cycle] = scan_out;
      scan_in = stimulus[cycle];
      #(PERIOD / 4);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    // CHECK
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      errors = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = stimulus[cycle - length[chain]][chain] ^ inverting[chain];
        if (observed[cycle][chain] !== expected) begin
          errors++;
          if (first < 0) first = cycle;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits checked", chain, length[chain],
                 polarity_name(inverting[chain]), cycles - length[chain]);
      end else begin
        failed++;
        $display("chain %0d: MISMATCH, %0d of %0d bits wrong from shift %0d; expected %0d flops, %s; %s",
                 chain, errors, cycles - length[chain], first, length[chain],
                 polarity_name(inverting[chain]), fit(chain));
      end
    end

    if (failed == 0) begin
      $display("scan_shift bench PASS chains %0d shifts %0d", CHAINS, cycles);
    end else begin
      $display("scan_shift bench FAIL chains %0d of %0d", failed, CHAINS);
    end
    $finish;
  end

endmodule
