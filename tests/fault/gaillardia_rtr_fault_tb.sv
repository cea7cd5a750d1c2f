`timescale 1ns / 1ps

module gaillardia_rtr_fault_tb;

  localparam int NUM_VCS = 3;
  localparam int VB = $clog2(NUM_VCS);
  localparam logic [VB-1:0] CONFIG_VC = VB'(NUM_VCS - 1);
  localparam int PORT_L = 0;
  localparam int PORT_N = 1;
  localparam int PORT_S = 3;

  // CLOCKS
  logic clk_noc = 1'b0;
  logic clk_safe = 1'b0;

  always #0.625 clk_noc = ~clk_noc;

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

  // BENCH STATE
  int failures = 0;
  int cycle = 0;
  int s_flits = 0;
  logic [127:0] s_last;
  int l_responses = 0;
  logic [31:0] l_data;
  bit credit_return = 1'b0;

  always @(posedge clk_noc)
    cycle <= cycle + 1;

  task automatic fail(input string what);
    $display("FAULT FAIL %s", what);
    failures++;
  endtask

  // OUTPUT MONITOR
  // Once the initial credits are given, every response on L returns its credit.
  // Flits on S are kept for the checks.
  always @(posedge clk_noc) begin
    if (credit_return) begin
      tx_crd_valid[PORT_L] <= tx_valid[PORT_L] === 1'b1;
      tx_crd_vc[PORT_L] <= CONFIG_VC;
    end
    if (tx_valid[PORT_L] === 1'b1) begin
      l_responses <= l_responses + 1;
      l_data <= tx_flit[PORT_L][97:66];
    end
    if (tx_valid[PORT_S] === 1'b1) begin
      s_flits <= s_flits + 1;
      s_last <= tx_flit[PORT_S];
    end
  end

  // STEPS
  task automatic tick(input int cycles);
    repeat (cycles) @(posedge clk_noc);
  endtask

  // Reset, S credits on L VC 2 for the responses, coordinates (2, 2) and run.
  // The output S gets no credit, so a flit for S waits in its buffer.
  task automatic bring_up();
    logic [31:0] data;
    rst_noc_n = 1'b0;
    credit_return = 1'b0;
    rx_valid <= '0;
    tx_crd_valid <= '0;
    tick(4);
    #0.3;
    rst_noc_n = 1'b1;
    tick(4);
    for (int i = 0; i < 64 / NUM_VCS; i++) begin
      tx_crd_valid[PORT_L] <= 1'b1;
      tx_crd_vc[PORT_L] <= CONFIG_VC;
      tick(1);
    end
    tx_crd_valid[PORT_L] <= 1'b0;
    credit_return = 1'b1;
    tick(30);
    access(1, 8'h01, 32'h22, data);
    access(1, 8'h00, 32'h1, data);
    tick(100);
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value,
                        output logic [31:0] data);
    logic [55:0] word0;
    logic [55:0] word1;
    int earlier;
    int waited;
    word0 = '0;
    word0[1:0] = 2'd3;
    word0[13] = 1'b1;
    word0[14] = write;
    word0[22:15] = address;
    word1 = '0;
    word1[1:0] = 2'd3;
    word1[33:2] = value;
    earlier = l_responses;
    rx_valid[PORT_L] <= 1'b1;
    rx_vc[PORT_L] <= CONFIG_VC;
    rx_flit[PORT_L] <= {codeword(word1), codeword(word0)};
    tick(1);
    rx_valid[PORT_L] <= 1'b0;
    waited = 0;
    while (l_responses == earlier && waited < 100) begin
      tick(1);
      waited++;
    end
    if (l_responses == earlier)
      fail($sformatf("no response to the request for address %02h", address));
    tick(1);
    data = l_data;
  endtask

  // A single-flit head on N VC 0 for S, which lands in slot 0
  task automatic send_to_s();
    logic [55:0] word0;
    logic [55:0] word1;
    word0 = '0;
    word0[1:0] = 2'd3;
    word0[4:2] = 3'(PORT_S);
    word0[7:5] = 3'd2;
    word0[10:8] = 3'd0;
    word0[55:14] = 42'h2AB_CDEF_0123;
    word1 = '0;
    word1[1:0] = 2'd3;
    word1[55:2] = 54'h15_5555_AAAA_5555;
    rx_valid[PORT_N] <= 1'b1;
    rx_vc[PORT_N] <= '0;
    rx_flit[PORT_N] <= {codeword(word1), codeword(word0)};
    tick(1);
    rx_valid[PORT_N] <= 1'b0;
    tick(10);
  endtask

  task automatic credits_to_s();
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      tx_crd_valid[PORT_S] <= 1'b1;
      tx_crd_vc[PORT_S] <= VB'(vc);
      tick(1);
    end
    tx_crd_valid[PORT_S] <= 1'b0;
  endtask

  task automatic expect_fatal(input string what, input bit expected);
    logic [31:0] status;
    logic [31:0] mismatch;
    tick(48);
    if (safe_fatal !== expected)
      fail($sformatf("%s: safe_fatal %b, expected %b", what, safe_fatal, expected));
    access(0, 8'h05, 32'h0, status);
    if (status[0] !== expected)
      fail($sformatf("%s: STATUS %08h, fatal bit expected %b", what, status, expected));
    access(0, 8'h06, 32'h0, mismatch);
    if (mismatch !== 32'h0)
      fail($sformatf("%s: MISMATCH %08h, expected 0", what, mismatch));
    $display("FAULT %s: safe_fatal %b, STATUS %08h, MISMATCH %08h", what, safe_fatal, status, mismatch);
  endtask

  // COMMITTED STATE UPSETS
  // Fault injection: one bit of one committed register of one copy is inverted
  // and left to the design, as an upset would be. Copy A and copy B alternate.
  task automatic upset(input int field);
    case (field)
      0: dut.u_switch_a.gen_comm_input[1].read_ptr_q[0][0] = ~dut.u_switch_a.gen_comm_input[1].read_ptr_q[0][0];
      1: dut.u_switch_b.gen_comm_input[2].read_wrap_q[1] = ~dut.u_switch_b.gen_comm_input[2].read_wrap_q[1];
      2: dut.u_switch_a.gen_comm_input[3].allocated_q[2] = ~dut.u_switch_a.gen_comm_input[3].allocated_q[2];
      3: dut.u_switch_b.gen_comm_input[4].route_port_q[0][0] = ~dut.u_switch_b.gen_comm_input[4].route_port_q[0][0];
      4: dut.u_switch_a.gen_comm_input[0].route_vc_q[1][0] = ~dut.u_switch_a.gen_comm_input[0].route_vc_q[1][0];
      5: dut.u_switch_b.gen_comm_input[1].input_last_q[0] = ~dut.u_switch_b.gen_comm_input[1].input_last_q[0];
      6: dut.u_switch_a.gen_comm_output[2].busy_q[1] = ~dut.u_switch_a.gen_comm_output[2].busy_q[1];
      7: dut.u_switch_b.gen_comm_output[3].credit_q[0][0] = ~dut.u_switch_b.gen_comm_output[3].credit_q[0][0];
      8: dut.u_switch_a.gen_comm_output[4].output_last_q[0] = ~dut.u_switch_a.gen_comm_output[4].output_last_q[0];
      default: dut.u_switch_b.gen_comm_output[0].vc_last_q[2] = ~dut.u_switch_b.gen_comm_output[0].vc_last_q[2];
    endcase
  endtask

  // MAIN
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
    rst_safe_n = 1'b0;
    #20;
    rst_safe_n = 1'b1;

    // No fault
    bring_up();
    expect_fatal("no fault", 1'b0);

    // Each field of the committed state once
    for (int field = 0; field < 10; field++) begin
      bring_up();
      upset(field);
      expect_fatal($sformatf("committed upset %0d", field), 1'b1);
    end

    // A stored word 0 with two flipped bits is a UE first found at EC. It is counted and
    // forwarded with the special-UE marking, and the router carries on.
    bring_up();
    send_to_s();
    dut.u_input_n.u_sram_word0.u_macro.memory[0] = dut.u_input_n.u_sram_word0.u_macro.memory[0] ^ 64'h3_0000_0000;
    credits_to_s();
    tick(20);
    if (s_flits == 0)
      fail("no flit on S after a UE found at EC");
    else if (s_last[63:56] !== (check_bits(s_last[55:0]) ^ 8'hFF))
      fail($sformatf("flit on S %h does not carry the special-UE marking in word 0", s_last));
    expect_fatal("UE in word 0 at EC", 1'b0);

    // Both stored words with two flipped bits each, first found at EC
    bring_up();
    send_to_s();
    dut.u_input_n.u_sram_word0.u_macro.memory[0] = dut.u_input_n.u_sram_word0.u_macro.memory[0] ^ 64'h30_0000;
    dut.u_input_n.u_sram_word1.u_macro.memory[0] = dut.u_input_n.u_sram_word1.u_macro.memory[0] ^ 64'h30_0000;
    credits_to_s();
    tick(20);
    expect_fatal("both words UE at EC", 1'b1);

    if (failures == 0)
      $display("FAULT PASS 13 cases");
    else
      $display("FAULT FAIL %0d failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    $display("FAULT FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
