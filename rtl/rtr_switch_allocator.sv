// VC and switch allocation of one cycle, separable and round robin at both stages.
module rtr_switch_allocator #(
  parameter  int NUM_VCS = 4,
  localparam int V  = NUM_VCS,
  localparam int S  = 64 / NUM_VCS,
  localparam int PW = $clog2(S),
  localparam int VB = $clog2(NUM_VCS)
) (
  // INPUT UNIT TABLES
  input  logic [4:0][V-1:0][PW-1:0] vc_wr_ptr,
  input  logic [4:0][V-1:0]         vc_wr_wrap,
  input  logic [4:0][63:0][2:0]     slot_port,
  input  logic [4:0][63:0][1:0]     slot_type,
  input  logic [4:0][63:0][1:0]     slot_class,

  // SPECULATIVE STATE
  input  logic [4:0][V-1:0][S-1:0]  read_ptr,       // one-hot
  input  logic [4:0][V-1:0]         read_wrap,
  input  logic [4:0][V-1:0]         allocated,
  input  logic [4:0][V-1:0][2:0]    route_port,
  input  logic [4:0][V-1:0][V-1:0]  route_vc,       // one-hot
  input  logic [4:0][V-1:0]         credit_ok,      // at least one credit left
  input  logic [4:0][V-1:0]         open_vc,        // free, with a credit, and not reserved
  input  logic [4:0][V-1:0]         input_last,
  input  logic [4:0][4:0]           output_last,
  input  logic [4:0][V-1:0]         vc_last,
  input  logic [4:0][V-1:0]         front_known,    // front flit was at the front last cycle
  input  logic [4:0][V-1:0][4:0]    front_port,     // its output port, one-hot
  input  logic [4:0][V-1:0][V-1:0]  front_vcs,      // the output VCs that its class allows

  // CONFIGURATION
  input  logic                      serve_data,     // run is set and no fatal fault
  input  logic [3:0][V-1:0]         vc_map,

  // GRANTS, ONE PER INPUT AT MOST
  output logic [4:0]                grant_valid,
  output logic [4:0][V-1:0]         grant_vc,
  output logic [4:0][4:0]           grant_port,     // zero without a grant
  output logic [4:0][2:0]           grant_route,    // output port, known before the output stage
  output logic [4:0][V-1:0]         grant_out_vc,
  output logic [4:0]                grant_head,
  output logic [4:0]                grant_tail,
  output logic [4:0][5:0]           grant_slot,

  // FRONT FLIT OF THE NEXT CYCLE
  output logic [4:0][V-1:0]         next_known,
  output logic [4:0][V-1:0][4:0]    next_port,
  output logic [4:0][V-1:0][V-1:0]  next_vcs
);

  localparam int CONFIG_VC = V - 1;

  function automatic logic [4:0] port_onehot(input logic [2:0] index);
    port_onehot = '0;
    for (int p = 0; p < 5; p++)
      if (index == 3'(p))
        port_onehot[p] = 1'b1;
  endfunction

  function automatic logic [V-1:0] vc_onehot(input logic [VB-1:0] index);
    vc_onehot = '0;
    for (int w = 0; w < V; w++)
      if (index == VB'(w))
        vc_onehot[w] = 1'b1;
  endfunction

  logic [4:0][3:0][V-1:0]    free_vc;      // VC that a new packet of each class would take
  logic [4:0][3:0]           free_any;

  logic [4:0][V-1:0]         checked;      // VC known to be able to send
  logic [4:0][V-1:0]         unchecked;    // head that arrived in an empty VC
  logic [4:0][V-1:0][4:0]    want_port;
  logic [4:0][V-1:0][V-1:0]  want_out_vc;
  logic [4:0][V-1:0]         want_head;
  logic [4:0][V-1:0]         want_tail;
  logic [4:0][V-1:0][5:0]    head_slot;

  logic [4:0][V-1:0]         input_grant;
  logic [4:0][4:0]           output_request;   // [output][input]
  logic [4:0][4:0]           output_grant;     // [output][input]
  logic [4:0][4:0]           output_grant_by_input;

  // VC ALLOCATION
  // Only one head can win an output in a cycle, so each output offers one
  // free VC per class and the switch allocation winner takes it.
  for (genvar o = 0; o < 5; o++) begin : gen_vc_alloc
    for (genvar c = 0; c < 4; c++) begin : gen_class
      logic [V-1:0] free;
      assign free = vc_map[c] & open_vc[o];
      assign free_any[o][c] = |free;
      rtr_arbiter #(.N(V)) u_vc_arbiter (
        .request (free),
        .last    (vc_last[o]),
        .grant   (free_vc[o][c])
      );
    end
  end

  // REQUESTS
  // The input stage picks among VCs by register state alone, beside the slot
  // table lookup. A head checks for a free VC with its table entry registered
  // in the cycle before. A head that has just reached the front cannot be
  // checked. It goes only when no checked VC of its input can, and it wastes
  // that cycle if no VC is free for it.
  for (genvar i = 0; i < 5; i++) begin : gen_input
    logic [V-1:0] granted_vc;

    assign granted_vc = input_grant[i] & {V{|output_grant_by_input[i]}};

    for (genvar v = 0; v < V; v++) begin : gen_vc
      logic [S-1:0]  write_onehot;
      logic [PW-1:0] read_index;
      logic          not_empty;

      always_comb begin
        write_onehot = '0;
        read_index = '0;
        for (int k = 0; k < S; k++) begin
          if (vc_wr_ptr[i][v] == PW'(k))
            write_onehot[k] = 1'b1;
          if (read_ptr[i][v][k])
            read_index = read_index | PW'(k);
        end
      end

      assign not_empty = ~|(read_ptr[i][v] & write_onehot) | (read_wrap[i][v] ^ vc_wr_wrap[i][v]);
      assign head_slot[i][v] = 6'(v*S) + 6'(read_index);

      if (i == 0 && v == CONFIG_VC) begin : gen_config
        // Every configuration flit is a packet of its own on output L, VC V-1,
        // and it is still served after the fatal fault.
        assign checked[i][v] = not_empty & credit_ok[0][CONFIG_VC];
        assign unchecked[i][v] = 1'b0;
        assign next_known[i][v] = 1'b0;
        assign next_port[i][v] = '0;
        assign next_vcs[i][v] = '0;
        assign want_port[i][v] = 5'b00001;
        assign want_out_vc[i][v] = vc_onehot(VB'(CONFIG_VC));
        assign want_head[i][v] = 1'b1;
        assign want_tail[i][v] = 1'b1;
      end
      else begin : gen_data
        logic [S-1:0][2:0] table_port;
        logic [S-1:0]      table_tail;
        logic [S-1:0][1:0] table_class;
        logic [2:0]        head_index;
        logic              head_tail;
        logic [1:0]        head_class;

        logic [4:0]        head_port_onehot;
        logic [4:0]        front_free;
        logic              front_ok;
        logic [4:0]        route_onehot;
        logic [4:0]        class_free;
        logic [4:0]        route_credit;
        logic [4:0][V-1:0] class_vc;
        logic [V-1:0]      head_vc;
        logic              head_ok;
        logic              route_ok;

        for (genvar k = 0; k < S; k++) begin : gen_slot
          assign table_port[k] = slot_port[i][v*S + k];
          assign table_tail[k] = slot_type[i][v*S + k][1];
          assign table_class[k] = slot_class[i][v*S + k];
        end

        always_comb begin
          head_index = '0;
          head_tail = 1'b0;
          head_class = '0;
          for (int k = 0; k < S; k++) begin
            if (read_ptr[i][v][k]) begin
              head_index = head_index | table_port[k];
              head_tail = head_tail | table_tail[k];
              head_class = head_class | table_class[k];
            end
          end
        end

        assign head_port_onehot = port_onehot(head_index);

        assign next_known[i][v] = not_empty & ~granted_vc[v];
        assign next_port[i][v] = head_port_onehot;
        assign next_vcs[i][v] = vc_map[head_class];
        assign route_onehot = port_onehot(route_port[i][v]);
        for (genvar p = 0; p < 5; p++) begin : gen_port
          assign class_free[p] = free_any[p][head_class];
          assign class_vc[p] = head_port_onehot[p] ? free_vc[p][head_class] : '0;
          assign front_free[p] = |(front_vcs[i][v] & open_vc[p]);
          assign route_credit[p] = |(credit_ok[p] & route_vc[i][v]);
        end
        assign head_ok = |(head_port_onehot & class_free);
        assign head_vc = class_vc[0] | class_vc[1] | class_vc[2] | class_vc[3] | class_vc[4];
        assign route_ok = |(route_onehot & route_credit);
        assign front_ok = |(front_port[i][v] & front_free);

        assign checked[i][v] = not_empty & serve_data & (allocated[i][v] ? route_ok : front_known[i][v] & front_ok);
        assign unchecked[i][v] = not_empty & serve_data & ~allocated[i][v] & ~front_known[i][v];
        assign want_port[i][v] = allocated[i][v] ? route_onehot : head_port_onehot & {5{head_ok}};
        assign want_out_vc[i][v] = allocated[i][v] ? route_vc[i][v] : head_vc;
        assign want_head[i][v] = ~allocated[i][v];
        assign want_tail[i][v] = head_tail;
      end
    end

    // INPUT STAGE
    logic [V-1:0] checked_grant;
    logic [V-1:0] unchecked_grant;

    rtr_arbiter #(.N(V)) u_checked_arbiter (
      .request (checked[i]),
      .last    (input_last[i]),
      .grant   (checked_grant)
    );

    rtr_arbiter #(.N(V)) u_unchecked_arbiter (
      .request (unchecked[i]),
      .last    (input_last[i]),
      .grant   (unchecked_grant)
    );

    assign input_grant[i] = |checked[i] ? checked_grant : unchecked_grant;

    // SELECTED VC
    logic [4:0]      picked_port;
    logic [V-1:0]    picked_out_vc;
    logic            picked_head;
    logic            picked_tail;
    logic [5:0]      picked_slot;

    always_comb begin
      picked_port = '0;
      picked_out_vc = '0;
      picked_head = 1'b0;
      picked_tail = 1'b0;
      picked_slot = '0;
      for (int v = 0; v < V; v++) begin
        if (input_grant[i][v]) begin
          picked_port = picked_port | want_port[i][v];
          picked_out_vc = picked_out_vc | want_out_vc[i][v];
          picked_head = picked_head | want_head[i][v];
          picked_tail = picked_tail | want_tail[i][v];
          picked_slot = picked_slot | head_slot[i][v];
        end
      end
    end

    for (genvar o = 0; o < 5; o++) begin : gen_request
      assign output_request[o][i] = picked_port[o];
    end

    // GRANT
    for (genvar o = 0; o < 5; o++) begin : gen_grant
      assign output_grant_by_input[i][o] = output_grant[o][i];
    end

    assign grant_port[i] = output_grant_by_input[i];

    assign grant_valid[i] = |grant_port[i];
    assign grant_vc[i] = input_grant[i];
    assign grant_route[i] = {picked_port[4], picked_port[2] | picked_port[3], picked_port[1] | picked_port[3]};
    assign grant_out_vc[i] = picked_out_vc;
    assign grant_head[i] = picked_head;
    assign grant_tail[i] = picked_tail;
    assign grant_slot[i] = picked_slot;
  end

  // OUTPUT STAGE
  for (genvar o = 0; o < 5; o++) begin : gen_output
    rtr_arbiter #(.N(5)) u_output_arbiter (
      .request (output_request[o]),
      .last    (output_last[o]),
      .grant   (output_grant[o])
    );
  end

endmodule
