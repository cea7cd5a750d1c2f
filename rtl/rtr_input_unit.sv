// Input unit: link register, lookahead route, flit buffer, read correction and credits.
module rtr_input_unit #(
  parameter int  NUM_VCS = 4,
  parameter int  PORT = 0,
  localparam int SLOTS = 64 / NUM_VCS,
  localparam int PW = $clog2(SLOTS),
  localparam int VB = $clog2(NUM_VCS)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       rx_valid,
  input  logic [VB-1:0]              rx_vc,
  input  logic [127:0]               rx_flit,
  output logic                       rx_crd_valid,
  output logic [VB-1:0]              rx_crd_vc,
  input  logic [2:0]                 node_x,
  input  logic [2:0]                 node_y,
  input  logic                       run,
  input  logic                       fatal,
  output logic [NUM_VCS-1:0][PW-1:0] vc_wr_ptr,
  output logic [NUM_VCS-1:0]         vc_wr_wrap,
  output logic [63:0][2:0]           slot_port,
  output logic [63:0][1:0]           slot_type,
  output logic [63:0][1:0]           slot_class,
  input  logic                       read_valid,
  input  logic [5:0]                 read_slot,
  input  logic                       stall,
  output logic [127:0]               read_flit,
  input  logic                       commit_valid,
  input  logic [VB-1:0]              commit_vc,
  output logic [7:0]                 ce_count,
  output logic [7:0]                 ue_count,
  output logic [7:0]                 fwd_count,
  output logic [16:0]                error_trap,
  input  logic                       clear_ce,
  input  logic                       clear_ue,
  input  logic                       clear_fwd,
  input  logic                       clear_trap,
  output logic                       double_ue,
  output logic                       cfg_valid,
  output logic                       cfg_first,
  output logic                       cfg_write,
  output logic [7:0]                 cfg_address,
  output logic [31:0]                cfg_wdata,
  input  logic [31:0]                cfg_rdata,
  input  logic                       cfg_inject,
  output logic                       read_inject
);

  localparam logic [2:0] PORT_L = 3'd0;
  localparam logic [2:0] PORT_W = 3'd4;
  localparam bit HAS_CONFIG = PORT == 0;
  localparam logic [VB-1:0] CONFIG_VC = VB'(NUM_VCS - 1);
  localparam logic [VB-1:0] LAST_DATA_VC = HAS_CONFIG ? VB'(NUM_VCS - 2) : VB'(NUM_VCS - 1);
  localparam logic [5:0] CONFIG_BASE = 6'((NUM_VCS - 1) * SLOTS);
  localparam int USED_SLOTS = NUM_VCS * SLOTS;

  // LINK INPUT REGISTER
  logic          rx_clock;
  logic          in_valid;
  logic [VB-1:0] in_vc;
  logic [127:0]  in_flit;

  rtr_clock_gate u_gate_rx (
    .clk     (clk),
    .enable  (rx_valid),
    .scan_en (scan_en),
    .gclk    (rx_clock)
  );

  always_ff @(posedge rx_clock) begin
    in_vc <= rx_vc;
    in_flit <= rx_flit;
  end

  always_ff @(posedge clk)
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= rx_valid;

  // HEADER CHECK
  logic [63:0] in_word0;
  logic [63:0] in_word1;
  logic        in_bad0;
  logic        in_bad1;
  logic [1:0]  in_type;
  logic        in_head;
  logic        in_config;
  logic [2:0]  in_port;
  logic        in_route;

  rtr_ecc_decode u_decode_in0 (
    .word          (in_flit[63:0]),
    .word_out      (in_word0),
    .syndrome      (),
    .error_ce      (),
    .error_ue      (),
    .error_special (),
    .error_any_ue  (in_bad0)
  );

  rtr_ecc_decode u_decode_in1 (
    .word          (in_flit[127:64]),
    .word_out      (in_word1),
    .syndrome      (),
    .error_ce      (),
    .error_ue      (),
    .error_special (),
    .error_any_ue  (in_bad1)
  );

  assign in_type = in_bad0 ? in_word1[1:0] : in_word0[1:0];
  assign in_head = in_type[0];
  assign in_config = HAS_CONFIG && in_vc == CONFIG_VC;
  assign in_port = in_word0[4:2];
  assign in_route = in_head && !in_config && !in_bad0 && in_port <= PORT_W;

  // LOOKAHEAD ROUTE
  // The route is computed for the header as received and for every single
  // flip of its port and destination bits, and the correction only selects
  // one result. This keeps the syndrome off the coordinate compares.
  logic [8:0]       in_header_flip;
  logic [9:0][2:0]  candidate_port;
  logic [9:0][7:0]  candidate_check;
  logic [2:0]       in_next_port;
  logic [7:0]       in_check_routed;
  logic [63:0]      in_stored0;

  for (genvar flip = 0; flip < 10; flip++) begin : g_candidate
    logic [8:0] header;

    assign header = flip == 0 ? in_flit[10:2] : in_flit[10:2] ^ 9'(1 << (flip - 1));

    rtr_route u_route (
      .node_x    (node_x),
      .node_y    (node_y),
      .port      (header[2:0]),
      .dest_x    (header[5:3]),
      .dest_y    (header[8:6]),
      .next_port (candidate_port[flip])
    );

    rtr_ecc_update #(
      .LOW   (2),
      .WIDTH (3)
    ) u_update_port (
      .check     (in_flit[63:56]),
      .old_field (header[2:0]),
      .new_field (candidate_port[flip]),
      .check_out (candidate_check[flip])
    );
  end

  assign in_header_flip = in_word0[10:2] ^ in_flit[10:2];

  always_comb begin
    in_next_port = in_header_flip == '0 ? candidate_port[0] : '0;
    in_check_routed = in_header_flip == '0 ? candidate_check[0] : '0;
    for (int index = 0; index < 9; index++) begin
      in_next_port = in_next_port | (in_header_flip[index] ? candidate_port[index + 1] : '0);
      in_check_routed = in_check_routed | (in_header_flip[index] ? candidate_check[index + 1] : '0);
    end
  end

  // A port bit flipped on the link is dropped here, because the check bits
  // follow the corrected old field. Any other error stays in the stored word.
  assign in_stored0 = in_route ? {in_check_routed, in_flit[55:5], in_next_port, in_flit[1:0]} : in_flit[63:0];

  // SLOT ADDRESS
  logic       in_write;
  logic [5:0] in_slot;

  assign in_write = in_valid && 32'(in_vc) < NUM_VCS;
  assign in_slot = 6'(32'(in_vc) * SLOTS) + 6'(vc_wr_ptr[in_vc]);

  // PACKET PORT
  // Body and tail flits take the port of the last head on their VC.
  logic [NUM_VCS-1:0][2:0] packet_port;
  logic [2:0]              in_slot_port;

  always_comb
    if (in_config)
      in_slot_port = PORT_L;
    else if (!in_head)
      in_slot_port = packet_port[in_vc];
    else if (in_route)
      in_slot_port = in_port;
    else
      in_slot_port = PORT_L;

  always_ff @(posedge clk)
    if (reset)
      packet_port <= '0;
    else
      for (int vc = 0; vc < NUM_VCS; vc++)
        if (in_write && in_head && in_vc == VB'(vc))
          packet_port[vc] <= in_slot_port;

  // WRITE POINTERS
  always_ff @(posedge clk)
    if (reset) begin
      vc_wr_ptr <= '0;
      vc_wr_wrap <= '0;
    end
    else
      for (int vc = 0; vc < NUM_VCS; vc++)
        if (in_write && in_vc == VB'(vc)) begin
          if (vc_wr_ptr[vc] == PW'(SLOTS - 1)) begin
            vc_wr_ptr[vc] <= '0;
            vc_wr_wrap[vc] <= ~vc_wr_wrap[vc];
          end
          else
            vc_wr_ptr[vc] <= vc_wr_ptr[vc] + 1'b1;
        end

  // DOUBLE UE
  // Found at IN, or at EC when both stored words were upset in the buffer.
  logic ec_double;

  always_ff @(posedge clk)
    if (reset)
      double_ue <= 1'b0;
    else
      double_ue <= (in_valid & in_bad0 & in_bad1) | ec_double;

  // READ REQUEST
  // The stall cancels a read at the EC valid bit, not at the SRAM read enables,
  // to keep it off the macro pins. Every use of the read data needs ec_valid.
  logic       ec_valid;
  logic [5:0] ec_slot;
  logic       ec_first;

  always_ff @(posedge clk)
    if (reset)
      ec_valid <= 1'b0;
    else
      ec_valid <= read_valid & ~stall;

  always_ff @(posedge clk)
    ec_slot <= read_slot;

  // BUFFER
  logic [63:0] ec_read0;
  logic [63:0] ec_read1;

  rtr_sram_64x64 u_sram_word0 (
    .clk           (clk),
    .write_enable  (in_write),
    .write_address (in_slot),
    .write_data    (in_stored0),
    .read_enable   (read_valid),
    .read_address  (read_slot),
    .read_data     (ec_read0)
  );

  rtr_sram_64x64 u_sram_word1 (
    .clk           (clk),
    .write_enable  (in_write),
    .write_address (in_slot),
    .write_data    (in_flit[127:64]),
    .read_enable   (read_valid),
    .read_address  (read_slot),
    .read_data     (ec_read1)
  );

  // SLOT TABLES
  // A slot counts its errors only on the first read after it was written,
  // so that a replay after a mismatch does not count them again.
  logic [63:0] first_read;

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    if (slot < USED_SLOTS) begin : g_used
      always_ff @(posedge clk)
        if (in_write && in_slot == 6'(slot)) begin
          slot_port[slot] <= in_slot_port;
          slot_type[slot] <= in_type;
          slot_class[slot] <= in_word0[12:11];
        end

      always_ff @(posedge clk)
        if (reset)
          first_read[slot] <= 1'b0;
        else if (in_write && in_slot == 6'(slot))
          first_read[slot] <= 1'b1;
        else if (ec_valid && ec_slot == 6'(slot))
          first_read[slot] <= 1'b0;
    end
    else begin : g_unused
      always_comb begin
        slot_port[slot] = PORT_L;
        slot_type[slot] = 2'd0;
        slot_class[slot] = 2'd0;
        first_read[slot] = 1'b0;
      end
    end
  end

  // READ CORRECTION
  logic [63:0]  ec_word0;
  logic [63:0]  ec_word1;
  logic [7:0]   ec_syndrome0;
  logic [7:0]   ec_syndrome1;
  logic         ec_ce0;
  logic         ec_ce1;
  logic         ec_ue0;
  logic         ec_ue1;
  logic         ec_special0;
  logic         ec_special1;
  logic         ec_bad0;
  logic         ec_bad1;
  logic [127:0] ec_flit;

  rtr_ecc_decode u_decode_ec0 (
    .word          (ec_read0),
    .word_out      (ec_word0),
    .syndrome      (ec_syndrome0),
    .error_ce      (ec_ce0),
    .error_ue      (ec_ue0),
    .error_special (ec_special0),
    .error_any_ue  (ec_bad0)
  );

  rtr_ecc_decode u_decode_ec1 (
    .word          (ec_read1),
    .word_out      (ec_word1),
    .syndrome      (ec_syndrome1),
    .error_ce      (ec_ce1),
    .error_ue      (ec_ue1),
    .error_special (ec_special1),
    .error_any_ue  (ec_bad1)
  );

  // CONFIGURATION REQUESTS
  // The corrected fields of each request, and the check bits of its word 1
  // without the data field, are kept per slot from the input register, so
  // that the register access and the response check start from flops rather
  // than from the SRAM decoders. The read check of both words still decides
  // whether the request executes.
  if (HAS_CONFIG) begin : g_config
    typedef struct packed {
      logic        eligible;
      logic        write;
      logic [7:0]  address;
      logic [31:0] data;
      logic [7:0]  rest_check;
    } request_t;

    request_t              in_request;
    request_t [SLOTS-1:0]  request_table;
    request_t              ec_request;
    logic                  table_clock;
    logic                  request_clock;
    logic                  response_clock;
    logic [PW-1:0]         read_index;
    logic [PW-1:0]         ec_index;
    logic [SLOTS-1:0][31:0] response_table;
    logic [31:0]           ec_response;
    logic [31:0]           response_data;
    logic [7:0]            response_check;

    rtr_ecc_encode u_encode_rest (
      .data  ({in_word1[55:34], 32'd0, in_word1[1:0]}),
      .check (in_request.rest_check)
    );

    assign in_request.eligible = in_word0[1:0] == 2'd3 && in_word0[13] && !in_bad0 && !in_bad1;
    assign in_request.write = in_word0[14];
    assign in_request.address = in_word0[22:15];
    assign in_request.data = in_word1[33:2];

    rtr_clock_gate u_gate_table (
      .clk     (clk),
      .enable  (in_write & in_config),
      .scan_en (scan_en),
      .gclk    (table_clock)
    );

    always_ff @(posedge table_clock)
      for (int slot = 0; slot < SLOTS; slot++)
        if (vc_wr_ptr[CONFIG_VC] == PW'(slot))
          request_table[slot] <= in_request;

    assign read_index = PW'(read_slot - CONFIG_BASE);

    rtr_clock_gate u_gate_request (
      .clk     (clk),
      .enable  (read_valid && read_slot >= CONFIG_BASE),
      .scan_en (scan_en),
      .gclk    (request_clock)
    );

    always_ff @(posedge request_clock) begin
      ec_request <= request_table[read_index];
      ec_response <= response_table[read_index];
    end

    assign cfg_valid = ec_valid && ec_slot >= CONFIG_BASE && ec_request.eligible && !ec_bad0 && !ec_bad1;
    assign cfg_first = ec_first;
    assign cfg_write = ec_request.write;
    assign cfg_address = ec_request.address;
    assign cfg_wdata = ec_request.data;

    // RESPONSE DATA
    // The data of the first execution is kept per slot, so that a replay
    // after a mismatch returns it rather than the registers as they stand.
    assign ec_index = PW'(ec_slot - CONFIG_BASE);

    rtr_clock_gate u_gate_response (
      .clk     (clk),
      .enable  (cfg_valid & cfg_first),
      .scan_en (scan_en),
      .gclk    (response_clock)
    );

    always_ff @(posedge response_clock)
      for (int slot = 0; slot < SLOTS; slot++)
        if (ec_index == PW'(slot))
          response_table[slot] <= cfg_rdata;

    assign response_data = cfg_first ? cfg_rdata : ec_response;

    rtr_ecc_update #(
      .LOW   (2),
      .WIDTH (32)
    ) u_update_response (
      .check     (ec_request.rest_check),
      .old_field ('0),
      .new_field (response_data),
      .check_out (response_check)
    );

    assign ec_flit = cfg_valid ? {response_check, ec_word1[55:34], response_data, ec_word1[1:0], ec_word0} : {ec_word1, ec_word0};
  end
  else begin : g_no_config
    assign cfg_valid = 1'b0;
    assign cfg_first = 1'b0;
    assign cfg_write = 1'b0;
    assign cfg_address = '0;
    assign cfg_wdata = '0;
    assign ec_flit = {ec_word1, ec_word0};
  end

  // READ REGISTER
  logic read_clock;

  rtr_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (ec_valid | reset),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  // read_inject marks the response of an INJECT write and travels beside it,
  // so that u_lockstep arms the injection from that response alone.
  always_ff @(posedge read_clock)
    if (reset) begin
      read_flit <= '0;
      read_inject <= 1'b0;
    end
    else begin
      read_flit <= ec_flit;
      read_inject <= cfg_valid & cfg_inject;
    end

  // ERROR FLAGS
  // Flags of a first read are registered and counted in the next cycle to
  // keep the counters off the SRAM-to-decoder path.
  logic       count_ce0;
  logic       count_ce1;
  logic       count_ue0;
  logic       count_ue1;
  logic       count_special0;
  logic       count_special1;
  logic [5:0] count_slot;
  logic [7:0] count_syndrome0;
  logic [7:0] count_syndrome1;

  assign ec_first = ec_valid & first_read[ec_slot];
  assign ec_double = ec_valid & ec_bad0 & ec_bad1;

  always_ff @(posedge clk)
    if (reset) begin
      count_ce0 <= 1'b0;
      count_ce1 <= 1'b0;
      count_ue0 <= 1'b0;
      count_ue1 <= 1'b0;
      count_special0 <= 1'b0;
      count_special1 <= 1'b0;
    end
    else begin
      count_ce0 <= ec_first & ec_ce0;
      count_ce1 <= ec_first & ec_ce1;
      count_ue0 <= ec_first & ec_ue0;
      count_ue1 <= ec_first & ec_ue1;
      count_special0 <= ec_first & ec_special0;
      count_special1 <= ec_first & ec_special1;
    end

  always_ff @(posedge clk)
    if (ec_first) begin
      count_slot <= ec_slot;
      count_syndrome0 <= ec_syndrome0;
      count_syndrome1 <= ec_syndrome1;
    end

  // ERROR COUNTERS
  function automatic logic [7:0] saturating_add(logic [7:0] count, logic word0, logic word1);
    logic [8:0] sum;
    sum = {1'b0, count} + 9'(word0) + 9'(word1);
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  logic [7:0] ce_total;
  logic [7:0] ue_total;
  logic [7:0] fwd_total;

  always_ff @(posedge clk)
    if (reset) begin
      ce_total <= '0;
      ue_total <= '0;
      fwd_total <= '0;
    end
    else begin
      ce_total <= clear_ce ? '0 : ce_count;
      ue_total <= clear_ue ? '0 : ue_count;
      fwd_total <= clear_fwd ? '0 : fwd_count;
    end

  // The counts include the flags still waiting to be added, so a read in the
  // cycle after a flit was read already sees its errors.
  assign ce_count = saturating_add(ce_total, count_ce0, count_ce1);
  assign ue_count = saturating_add(ue_total, count_ue0, count_ue1);
  assign fwd_count = saturating_add(fwd_total, count_special0, count_special1);

  // ERROR TRAP
  // Word 0 is trapped when both words of one read have an error.
  always_ff @(posedge clk)
    if (reset || clear_trap)
      error_trap <= '0;
    else if (!error_trap[0]) begin
      if (count_ce0 || count_ue0)
        error_trap <= {count_syndrome0, count_slot, 1'b0, count_ue0, 1'b1};
      else if (count_ce1 || count_ue1)
        error_trap <= {count_syndrome1, count_slot, 1'b1, count_ue1, 1'b1};
    end

  // CREDITS
  // Commit credits win over initial credits. After the fatal fault only the
  // local configuration VC still returns credits.
  logic          commit_allowed;
  logic          initial_ready;
  logic          initial_done;
  logic [VB-1:0] initial_vc;
  logic [PW-1:0] initial_index;
  logic [1:0]    release_wait;

  // Initial credits wait two cycles after release, because a link partner's
  // reset synchroniser can release up to two cycles later and would drop them.
  always_ff @(posedge clk)
    if (reset)
      release_wait <= '0;
    else if (release_wait != 2'd2)
      release_wait <= release_wait + 1'b1;

  assign commit_allowed = commit_valid && (!fatal || (HAS_CONFIG && commit_vc == CONFIG_VC));
  assign initial_ready = !initial_done && release_wait == 2'd2 && ((HAS_CONFIG && initial_vc == CONFIG_VC) || (run && !fatal));

  always_ff @(posedge clk)
    if (reset) begin
      initial_done <= 1'b0;
      initial_vc <= HAS_CONFIG ? CONFIG_VC : '0;
      initial_index <= '0;
    end
    else if (initial_ready && !commit_allowed) begin
      if (initial_index == PW'(SLOTS - 1)) begin
        initial_index <= '0;
        if (HAS_CONFIG && initial_vc == CONFIG_VC)
          initial_vc <= '0;
        else if (initial_vc == LAST_DATA_VC)
          initial_done <= 1'b1;
        else
          initial_vc <= initial_vc + 1'b1;
      end
      else
        initial_index <= initial_index + 1'b1;
    end

  always_ff @(posedge clk)
    if (reset) begin
      rx_crd_valid <= 1'b0;
      rx_crd_vc <= '0;
    end
    else begin
      rx_crd_valid <= commit_allowed | initial_ready;
      rx_crd_vc <= commit_allowed ? commit_vc : initial_vc;
    end

endmodule
