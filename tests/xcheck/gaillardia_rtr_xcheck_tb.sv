`timescale 1ns / 1ps

module gaillardia_rtr_xcheck_tb;

  localparam int NUM_VCS = 3;
  localparam int VB = $clog2(NUM_VCS);
  localparam logic [VB-1:0] CONFIG_VC = VB'(NUM_VCS - 1);
  localparam int CHECK_CYCLES = 400;       // clk_noc cycles checked after release
  localparam int RESPONSE_CYCLES = 40;     // limit from request to response

  // CLOCKS
  logic clk_noc = 1'b0;
  logic clk_safe = 1'b0;

  always #0.625 clk_noc = ~clk_noc;

  // clk_safe starts late so that its edges drift against clk_noc.
  initial begin
    #3.377;
    forever #5 clk_safe = ~clk_safe;
  end

  // PINS
  logic                rst_noc_n;
  logic                rst_safe_n;
  logic                scan_en;
  logic [7:0]          scan_in;
  wire  [7:0]          scan_out;
  wire                 safe_fatal;
  wire                 safe_error;

  logic [4:0]          rx_valid;
  logic [4:0][VB-1:0]  rx_vc;
  logic [4:0][127:0]   rx_flit;
  wire  [4:0]          rx_crd_valid;
  wire  [4:0][VB-1:0]  rx_crd_vc;
  wire  [4:0]          tx_valid;
  wire  [4:0][VB-1:0]  tx_vc;
  wire  [4:0][127:0]   tx_flit;
  logic [4:0]          tx_crd_valid;
  logic [4:0][VB-1:0]  tx_crd_vc;

  // Port numbers follow the registers (L = 0, N = 1, E = 2, S = 3, W = 4).
  gaillardia_rtr #(.NUM_VCS(NUM_VCS)) dut (
    .clk_noc        (clk_noc),
    .rst_noc_n      (rst_noc_n),
    .clk_safe       (clk_safe),
    .rst_safe_n     (rst_safe_n),
    .safe_fatal     (safe_fatal),
    .safe_error     (safe_error),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .l_rx_valid     (rx_valid[0]),
    .l_rx_vc        (rx_vc[0]),
    .l_rx_flit      (rx_flit[0]),
    .l_rx_crd_valid (rx_crd_valid[0]),
    .l_rx_crd_vc    (rx_crd_vc[0]),
    .l_tx_valid     (tx_valid[0]),
    .l_tx_vc        (tx_vc[0]),
    .l_tx_flit      (tx_flit[0]),
    .l_tx_crd_valid (tx_crd_valid[0]),
    .l_tx_crd_vc    (tx_crd_vc[0]),
    .n_rx_valid     (rx_valid[1]),
    .n_rx_vc        (rx_vc[1]),
    .n_rx_flit      (rx_flit[1]),
    .n_rx_crd_valid (rx_crd_valid[1]),
    .n_rx_crd_vc    (rx_crd_vc[1]),
    .n_tx_valid     (tx_valid[1]),
    .n_tx_vc        (tx_vc[1]),
    .n_tx_flit      (tx_flit[1]),
    .n_tx_crd_valid (tx_crd_valid[1]),
    .n_tx_crd_vc    (tx_crd_vc[1]),
    .e_rx_valid     (rx_valid[2]),
    .e_rx_vc        (rx_vc[2]),
    .e_rx_flit      (rx_flit[2]),
    .e_rx_crd_valid (rx_crd_valid[2]),
    .e_rx_crd_vc    (rx_crd_vc[2]),
    .e_tx_valid     (tx_valid[2]),
    .e_tx_vc        (tx_vc[2]),
    .e_tx_flit      (tx_flit[2]),
    .e_tx_crd_valid (tx_crd_valid[2]),
    .e_tx_crd_vc    (tx_crd_vc[2]),
    .s_rx_valid     (rx_valid[3]),
    .s_rx_vc        (rx_vc[3]),
    .s_rx_flit      (rx_flit[3]),
    .s_rx_crd_valid (rx_crd_valid[3]),
    .s_rx_crd_vc    (rx_crd_vc[3]),
    .s_tx_valid     (tx_valid[3]),
    .s_tx_vc        (tx_vc[3]),
    .s_tx_flit      (tx_flit[3]),
    .s_tx_crd_valid (tx_crd_valid[3]),
    .s_tx_crd_vc    (tx_crd_vc[3]),
    .w_rx_valid     (rx_valid[4]),
    .w_rx_vc        (rx_vc[4]),
    .w_rx_flit      (rx_flit[4]),
    .w_rx_crd_valid (rx_crd_valid[4]),
    .w_rx_crd_vc    (rx_crd_vc[4]),
    .w_tx_valid     (tx_valid[4]),
    .w_tx_vc        (tx_vc[4]),
    .w_tx_flit      (tx_flit[4]),
    .w_tx_crd_valid (tx_crd_valid[4]),
    .w_tx_crd_vc    (tx_crd_vc[4])
  );

  // HSIAO CODE
  // Column i of the H matrix is the i-th byte of weight three in increasing order.
  function automatic logic [7:0] check_bits(input logic [55:0] data);
    logic [7:0] column;
    int         data_bit;
    int         weight;

    check_bits = '0;
    data_bit = 0;
    for (int value = 0; value < 256; value++) begin
      column = value[7:0];
      weight = 0;
      for (int j = 0; j < 8; j++)
        weight += column[j];
      if (weight == 3) begin
        if (data[data_bit])
          check_bits ^= column;
        data_bit++;
      end
    end
  endfunction

  function automatic logic [63:0] codeword(input logic [55:0] data);
    return {check_bits(data), data};
  endfunction

  // STATUS READ REQUEST
  // STATUS reads 0 straight after reset, so the response is the request itself.
  logic [55:0]  request_word0;
  logic [55:0]  request_word1;
  logic [127:0] request_flit;

  initial begin
    request_word0 = '0;
    request_word0[1:0] = 2'd3;             // head and tail
    request_word0[13] = 1'b1;              // configuration
    request_word0[14] = 1'b0;              // read
    request_word0[22:15] = 8'h05;          // STATUS
    request_word1 = '0;
    request_word1[1:0] = 2'd3;
    request_flit = {codeword(request_word1), codeword(request_word0)};
  end

  // CYCLE COUNT
  // Cycle n starts at the n-th clk_noc edge. The count is updated late in the
  // time step, so a process woken by an edge still sees the cycle that ends
  // there, which is the cycle whose outputs it samples.
  int  cycle = 0;
  int  release_cycle = -1;
  int  checked_after_release = 0;
  bit  checking = 1'b0;
  int  failures = 0;

  always @(posedge clk_noc)
    cycle <= cycle + 1;

  function automatic string port_name(input int port);
    case (port)
      0: return "l";
      1: return "n";
      2: return "e";
      3: return "s";
      default: return "w";
    endcase
  endfunction

  function automatic string phase(input int at_cycle);
    if (release_cycle < 0)
      return "in reset";
    return $sformatf("%0d after release", at_cycle - release_cycle);
  endfunction

  // UNKNOWN CHECK
  // Outputs are sampled on the falling edge of clk_noc, half a cycle after
  // they change. P_tx_flit is left out because it may be unknown while
  // P_tx_valid is 0, and the buffer SRAMs start with unknown contents.
  localparam int SIGNALS = 5 * 4 + 3;

  int unknown_cycles [SIGNALS];
  int unknown_after_release [SIGNALS];
  int last_unknown [SIGNALS];
  string signal_name [SIGNALS];

  initial begin
    for (int port = 0; port < 5; port++) begin
      signal_name[4 * port] = {port_name(port), "_rx_crd_valid"};
      signal_name[4 * port + 1] = {port_name(port), "_rx_crd_vc"};
      signal_name[4 * port + 2] = {port_name(port), "_tx_valid"};
      signal_name[4 * port + 3] = {port_name(port), "_tx_vc"};
    end
    signal_name[20] = "safe_fatal";
    signal_name[21] = "safe_error";
    signal_name[22] = "scan_out";
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_cycles[index] = 0;
      unknown_after_release[index] = 0;
      last_unknown[index] = 0;
    end
  end

  task automatic check_known(input int index, input logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        $display("XCHECK FAIL %s unknown at cycle %0d (%s, %0.3f ns)", signal_name[index], cycle,
                 phase(cycle), $realtime);
        failures++;
      end
      unknown_cycles[index]++;
      if (release_cycle >= 0)
        unknown_after_release[index]++;
      last_unknown[index] = cycle;
    end
  endtask

  always @(negedge clk_noc)
    if (checking) begin
      if (release_cycle >= 0)
        checked_after_release++;
      for (int port = 0; port < 5; port++) begin
        check_known(4 * port, 8'(rx_crd_valid[port]));
        check_known(4 * port + 1, 8'(rx_crd_vc[port]));
        check_known(4 * port + 2, 8'(tx_valid[port]));
        check_known(4 * port + 3, 8'(tx_vc[port]));
      end
      check_known(20, 8'(safe_fatal));
      check_known(21, 8'(safe_error));
      check_known(22, scan_out);
    end

  // RESETS
  // Both resets fall just after time zero so that the asynchronous assertion
  // sees an edge. rst_noc_n rises midway between two clk_noc edges.
  initial begin
    rst_noc_n = 1'b1;
    rst_safe_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    rx_vc = '0;
    rx_flit = '0;
    tx_crd_valid = '0;
    tx_crd_vc = '0;

    #0.2;
    rst_noc_n = 1'b0;
    rst_safe_n = 1'b0;

    // The synchronous part of the fabric reset acts at the first edge.
    repeat (2) @(posedge clk_noc);
    checking = 1'b1;

    #26.0;
    rst_safe_n = 1'b1;
    #2.0;
    rst_noc_n = 1'b1;
    $display("XCHECK rst_noc_n rose at %0.3f ns", $realtime);

    // The synchroniser releases at the second edge after the pin rises.
    repeat (2) @(posedge clk_noc);
    release_cycle = cycle + 1;
    $display("XCHECK fabric reset released at the start of cycle %0d (%0.3f ns)", release_cycle, $realtime);
  end

  // STATUS REQUEST AND RESPONSE
  int request_cycle = -1;
  int response_cycle = -1;
  int responses = 0;

  // The request goes out in the cycle after the first credit is seen, with
  // one credit for the response on L VC NUM_VCS-1.
  initial begin
    wait (release_cycle >= 0);
    while (rx_crd_valid[0] !== 1'b1)
      @(posedge clk_noc);
    if (rx_crd_vc[0] !== CONFIG_VC) begin
      $display("XCHECK FAIL first l_rx credit is for VC %0d at cycle %0d, expected VC %0d", rx_crd_vc[0], cycle,
               CONFIG_VC);
      failures++;
    end
    $display("XCHECK first l_rx credit seen at cycle %0d (%s)", cycle, phase(cycle));
    rx_valid[0] <= 1'b1;
    rx_vc[0] <= CONFIG_VC;
    rx_flit[0] <= request_flit;
    tx_crd_valid[0] <= 1'b1;
    tx_crd_vc[0] <= CONFIG_VC;

    @(posedge clk_noc);
    request_cycle = cycle;
    rx_valid[0] <= 1'b0;
    rx_vc[0] <= '0;
    rx_flit[0] <= '0;
    tx_crd_valid[0] <= 1'b0;
    tx_crd_vc[0] <= '0;
  end

  always @(posedge clk_noc)
    if (checking)
      for (int port = 0; port < 5; port++)
        if (tx_valid[port] === 1'b1) begin
          if (port != 0 || responses != 0) begin
            $display("XCHECK FAIL unexpected flit on %s_tx at cycle %0d", port_name(port), cycle);
            failures++;
          end
          else begin
            responses++;
            response_cycle = cycle;
            $display("XCHECK STATUS response on l_tx at cycle %0d, %0d cycles after the request", cycle,
                     cycle - request_cycle);
            if (tx_vc[port] !== CONFIG_VC) begin
              $display("XCHECK FAIL STATUS response on VC %0d, expected %0d", tx_vc[port], CONFIG_VC);
              failures++;
            end
            if (tx_flit[port] !== request_flit) begin
              $display("XCHECK FAIL STATUS response %h, expected %h", tx_flit[port], request_flit);
              failures++;
            end
          end
        end

  // END OF RUN
  initial begin
    wait (release_cycle >= 0);
    while (checked_after_release < CHECK_CYCLES)
      @(posedge clk_noc);
    checking = 1'b0;

    if (request_cycle < 0) begin
      $display("XCHECK FAIL no credit on l_rx, so no STATUS request was sent");
      failures++;
    end
    else if (response_cycle < 0 || response_cycle - request_cycle > RESPONSE_CYCLES) begin
      $display("XCHECK FAIL no STATUS response on l_tx within %0d cycles of the request", RESPONSE_CYCLES);
      failures++;
    end

    for (int index = 0; index < SIGNALS; index++)
      if (unknown_cycles[index] != 0)
        $display("XCHECK %s unknown in %0d cycles, %0d of them after release, last at cycle %0d (%s)",
                 signal_name[index], unknown_cycles[index], unknown_after_release[index], last_unknown[index],
                 phase(last_unknown[index]));

    if (failures == 0)
      $display("XCHECK PASS %0d control outputs known in reset and for %0d cycles after release", SIGNALS,
               checked_after_release);
    else
      $display("XCHECK FAIL %0d failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000;
    $display("XCHECK FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
