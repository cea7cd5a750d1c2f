`timescale 1ns / 1ps

module gaillardia_rtr_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 3 * MAX_LENGTH;

  // CLOCKS
  // Both clocks run at the shift rate of 100 MHz, and clk_safe starts late so that it samples
  // away from the clk_noc edges.
  logic clk_noc = 1'b0;
  logic clk_safe = 1'b0;

  always #5 clk_noc = ~clk_noc;

  initial begin
    #3.377;
    forever #5 clk_safe = ~clk_safe;
  end

  // PINS
  logic                rst_noc_n = 1'b1;
  logic                rst_safe_n = 1'b1;
  logic                scan_en = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire                 safe_fatal;
  wire                 safe_error;

  // Only the clocks, resets and scan pins move. The link inputs stay low.
  gaillardia_rtr dut (
    .clk_noc        (clk_noc),
    .rst_noc_n      (rst_noc_n),
    .clk_safe       (clk_safe),
    .rst_safe_n     (rst_safe_n),
    .safe_fatal     (safe_fatal),
    .safe_error     (safe_error),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .l_rx_valid     (1'b0),
    .l_rx_vc        (2'b0),
    .l_rx_flit      (128'b0),
    .l_rx_crd_valid (),
    .l_rx_crd_vc    (),
    .l_tx_valid     (),
    .l_tx_vc        (),
    .l_tx_flit      (),
    .l_tx_crd_valid (1'b0),
    .l_tx_crd_vc    (2'b0),
    .n_rx_valid     (1'b0),
    .n_rx_vc        (2'b0),
    .n_rx_flit      (128'b0),
    .n_rx_crd_valid (),
    .n_rx_crd_vc    (),
    .n_tx_valid     (),
    .n_tx_vc        (),
    .n_tx_flit      (),
    .n_tx_crd_valid (1'b0),
    .n_tx_crd_vc    (2'b0),
    .e_rx_valid     (1'b0),
    .e_rx_vc        (2'b0),
    .e_rx_flit      (128'b0),
    .e_rx_crd_valid (),
    .e_rx_crd_vc    (),
    .e_tx_valid     (),
    .e_tx_vc        (),
    .e_tx_flit      (),
    .e_tx_crd_valid (1'b0),
    .e_tx_crd_vc    (2'b0),
    .s_rx_valid     (1'b0),
    .s_rx_vc        (2'b0),
    .s_rx_flit      (128'b0),
    .s_rx_crd_valid (),
    .s_rx_crd_vc    (),
    .s_tx_valid     (),
    .s_tx_vc        (),
    .s_tx_flit      (),
    .s_tx_crd_valid (1'b0),
    .s_tx_crd_vc    (2'b0),
    .w_rx_valid     (1'b0),
    .w_rx_vc        (2'b0),
    .w_rx_flit      (128'b0),
    .w_rx_crd_valid (),
    .w_rx_crd_vc    (),
    .w_tx_valid     (),
    .w_tx_vc        (),
    .w_tx_flit      (),
    .w_tx_crd_valid (1'b0),
    .w_tx_crd_vc    (2'b0)
  );

  // CHAINS
  // Length and polarity of each chain come from the trace of the netlist.
  int          length [CHAINS];
  bit          inverting [CHAINS];
  int          longest;
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          setup_errors;
  logic [31:0] random_state;

  initial begin
    int given_length;
    int given_inverting;

    longest = 0;
    setup_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("inverting%0d=%%d", chain), given_inverting)) begin
        $display("SCAN FAIL no length or polarity given for chain %0d", chain);
        setup_errors++;
        continue;
      end
      length[chain] = given_length;
      inverting[chain] = given_inverting[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d is outside 1 to %0d", chain, length[chain], MAX_LENGTH);
        setup_errors++;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 32'd1;
    if (random_state == 0)
      random_state = 32'd1;
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // SHIFT
  // The bit driven before edge j leaves scan_out after edge j + L - 1, so it is sampled with the
  // input of cycle j + L. The first L samples of a shift are what the flops held before it.
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  int                cycle_count;

  task automatic shift(input int cycles, input bit alternating);
    logic [CHAINS-1:0] expected;
    logic [CHAINS-1:0] bits;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_noc);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected[chain] = driven[cycle - length[chain]][chain] ^ inverting[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle_count;
            mismatches[chain]++;
          end
        end
      end

      if (alternating && cycle < longest) begin
        for (int chain = 0; chain < CHAINS; chain++)
          bits[chain] = (cycle + chain) % 2 == 1;
      end else begin
        random_state = next_random(random_state);
        bits = random_state[CHAINS-1:0];
      end
      driven[cycle] = bits;
      scan_in = bits;
      cycle_count++;
    end
  endtask

  // SAFETY OUTPUTS
  // Both outputs change only at rising clk_safe edges, so a check at each falling edge sees every
  // value they take.
  bit watching = 1'b0;
  int safety_errors = 0;
  int safety_samples = 0;

  always @(negedge clk_safe)
    if (watching) begin
      safety_samples++;
      if (safe_fatal !== 1'b0 || safe_error !== 1'b0) begin
        if (safety_errors == 0)
          $display("SCAN FAIL safe_fatal %b safe_error %b at %0.3f ns", safe_fatal, safe_error, $realtime);
        safety_errors++;
      end
    end

  // RUN
  int failed;

  initial begin
    cycle_count = 0;
    failed = 0;
    #1;
    if (setup_errors != 0) begin
      $display("SCAN FAIL");
      $finish;
    end

    // From the random power-up state, the synchronisers need two clk_safe edges to empty.
    @(negedge clk_noc);
    scan_en = 1'b1;
    fork
      shift(3 * longest, 1'b1);
      begin
        repeat (2) @(posedge clk_safe);
        watching = 1'b1;
      end
    join
    @(negedge clk_noc);
    scan_en = 1'b0;
    watching = 1'b0;

    // Both resets together, then a second shift with the safety outputs watched throughout.
    repeat (4) @(negedge clk_noc);
    rst_noc_n = 1'b0;
    rst_safe_n = 1'b0;
    #1;
    watching = 1'b1;
    repeat (10) @(negedge clk_noc);
    rst_noc_n = 1'b1;
    rst_safe_n = 1'b1;
    repeat (10) @(negedge clk_noc);
    scan_en = 1'b1;
    shift(2 * longest, 1'b0);
    @(negedge clk_noc);
    scan_en = 1'b0;
    watching = 1'b0;

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d inverting %0d bits %0d mismatches %0d%s", chain, length[chain],
               inverting[chain], checked[chain], mismatches[chain],
               mismatches[chain] != 0 ? $sformatf(" first at cycle %0d", first_mismatch[chain]) : "");
      if (mismatches[chain] != 0 || checked[chain] < 2 * length[chain]) begin
        $display("SCAN FAIL chain %0d", chain);
        failed++;
      end
    end
    $display("SCAN safety samples %0d high %0d", safety_samples, safety_errors);
    if (safety_errors != 0)
      failed++;
    $display("SCAN cycles %0d", cycle_count);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("SCAN FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
