// Next value of the allocation and credit state after one cycle of grants and credits.
module rtr_switch_update #(
  parameter  int NUM_VCS = 4,
  parameter  bit ONE_HOT = 0,                       // read pointers and routes held one-hot
  localparam int V  = NUM_VCS,
  localparam int S  = 64 / NUM_VCS,
  localparam int PW = ONE_HOT ? S : $clog2(S),
  localparam int VB = $clog2(NUM_VCS),
  localparam int RW = ONE_HOT ? NUM_VCS : $clog2(NUM_VCS),
  localparam int CW = $clog2(S + 1)
) (
  // STATE
  input  logic [4:0][V-1:0][PW-1:0] read_ptr,
  input  logic [4:0][V-1:0]         read_wrap,
  input  logic [4:0][V-1:0]         allocated,      // input VC holds an output VC
  input  logic [4:0][V-1:0][2:0]    route_port,
  input  logic [4:0][V-1:0][RW-1:0] route_vc,
  input  logic [4:0][V-1:0]         busy,           // output VC held by a packet
  input  logic [4:0][V-1:0][CW-1:0] credit,
  input  logic [4:0][V-1:0]         input_last,
  input  logic [4:0][4:0]           output_last,
  input  logic [4:0][V-1:0]         vc_last,

  // FLITS LEAVING, ONE PER INPUT AT MOST
  input  logic [4:0]                event_valid,
  input  logic [4:0][V-1:0]         event_vc,
  input  logic [4:0][4:0]           event_port,     // zero without a flit
  input  logic [4:0][2:0]           event_route,    // output port of the flit
  input  logic [4:0][V-1:0]         event_out_vc,
  input  logic [4:0]                event_head,     // first flit of a packet
  input  logic [4:0]                event_tail,

  // FLITS CHARGED TO THE CREDIT COUNTERS, ONE PER INPUT AT MOST
  input  logic [4:0][4:0]           charge_port,    // zero without a flit
  input  logic [4:0][V-1:0]         charge_out_vc,

  // CREDITS FROM THE NEIGHBOURS
  input  logic [4:0]                credit_valid,
  input  logic [4:0][VB-1:0]        credit_vc,

  output logic [4:0][V-1:0][PW-1:0] next_read_ptr,
  output logic [4:0][V-1:0]         next_read_wrap,
  output logic [4:0][V-1:0]         next_allocated,
  output logic [4:0][V-1:0][2:0]    next_route_port,
  output logic [4:0][V-1:0][RW-1:0] next_route_vc,
  output logic [4:0][V-1:0]         next_busy,
  output logic [4:0][V-1:0][CW-1:0] next_credit,
  output logic [4:0][V-1:0]         next_input_last,
  output logic [4:0][4:0]           next_output_last,
  output logic [4:0][V-1:0]         next_vc_last,
  output logic [4:0][V-1:0]         event_taken     // output VCs that the events use
);

  function automatic logic [VB-1:0] vc_index(input logic [V-1:0] onehot);
    vc_index = '0;
    for (int w = 0; w < V; w++)
      if (onehot[w])
        vc_index = vc_index | VB'(w);
  endfunction

  // INPUT VC STATE
  // Pointers are stepped from the registers alone, so the late grants only
  // select among finished values.
  for (genvar i = 0; i < 5; i++) begin : gen_input
    for (genvar v = 0; v < V; v++) begin : gen_vc
      logic          hit;
      logic [PW-1:0] ptr_step;
      logic          wrap_step;

      if (ONE_HOT) begin : gen_rotate
        assign ptr_step = {read_ptr[i][v][PW-2:0], read_ptr[i][v][PW-1]};
        assign wrap_step = read_wrap[i][v] ^ read_ptr[i][v][PW-1];
      end
      else begin : gen_count
        assign ptr_step = (read_ptr[i][v] == PW'(S - 1)) ? '0 : read_ptr[i][v] + 1'b1;
        assign wrap_step = (read_ptr[i][v] == PW'(S - 1)) ? ~read_wrap[i][v] : read_wrap[i][v];
      end

      assign hit = event_valid[i] & event_vc[i][v];
      assign next_read_ptr[i][v] = hit ? ptr_step : read_ptr[i][v];
      assign next_read_wrap[i][v] = hit ? wrap_step : read_wrap[i][v];

      always_comb begin
        next_allocated[i][v] = allocated[i][v];
        if (hit && event_tail[i])
          next_allocated[i][v] = 1'b0;
        else if (hit && event_head[i])
          next_allocated[i][v] = 1'b1;
      end

      assign next_route_port[i][v] = (hit && event_head[i]) ? event_route[i] : route_port[i][v];
      if (ONE_HOT) begin : gen_route_onehot
        assign next_route_vc[i][v] = (hit && event_head[i]) ? event_out_vc[i] : route_vc[i][v];
      end
      else begin : gen_route_index
        assign next_route_vc[i][v] = (hit && event_head[i]) ? vc_index(event_out_vc[i]) : route_vc[i][v];
      end
    end

    assign next_input_last[i] = event_valid[i] ? event_vc[i] : input_last[i];
  end

  // OUTPUT VC STATE
  for (genvar o = 0; o < 5; o++) begin : gen_output
    logic [4:0]   winner;
    logic [4:0]   charged_by;
    logic [V-1:0] opened;
    logic [V-1:0] closed;
    logic [V-1:0] charged;

    for (genvar i = 0; i < 5; i++) begin : gen_input
      assign winner[i] = event_port[i][o];
      assign charged_by[i] = charge_port[i][o];
    end

    always_comb begin
      event_taken[o] = '0;
      opened = '0;
      closed = '0;
      charged = '0;
      for (int i = 0; i < 5; i++) begin
        if (winner[i]) begin
          event_taken[o] = event_taken[o] | event_out_vc[i];
          if (event_head[i])
            opened = opened | event_out_vc[i];
          if (event_tail[i])
            closed = closed | event_out_vc[i];
        end
        if (charged_by[i])
          charged = charged | charge_out_vc[i];
      end
    end

    assign next_busy[o] = (busy[o] | opened) & ~closed;
    assign next_output_last[o] = (|winner) ? winner : output_last[o];
    assign next_vc_last[o] = (|opened) ? opened : vc_last[o];

    // CREDIT COUNTERS
    for (genvar w = 0; w < V; w++) begin : gen_vc
      logic          returned;
      logic [CW-1:0] credit_up;
      logic [CW-1:0] credit_down;

      assign returned = credit_valid[o] && credit_vc[o] == VB'(w);
      assign credit_up = credit[o][w] + 1'b1;
      assign credit_down = credit[o][w] - 1'b1;

      always_comb begin
        if (returned && !charged[w])
          next_credit[o][w] = credit_up;
        else if (!returned && charged[w])
          next_credit[o][w] = credit_down;
        else
          next_credit[o][w] = credit[o][w];
      end
    end
  end

endmodule
