// Configuration and status registers reached by in-band requests.
module rtr_config #(
  parameter int NUM_VCS = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          cfg_valid,
  input  logic                          cfg_first,
  input  logic                          cfg_write,
  input  logic [7:0]                    cfg_address,
  input  logic [31:0]                   cfg_wdata,
  output logic [31:0]                   cfg_rdata,
  output logic                          run,
  output logic [2:0]                    node_x,
  output logic [2:0]                    node_y,
  output logic [3:0][NUM_VCS-1:0]       vc_map,
  output logic [7:0]                    threshold,
  output logic                          cfg_inject,
  input  logic                          inject_armed,
  input  logic                          inject_done,
  input  logic                          fatal,
  output logic                          error_level,
  input  logic [15:0]                   mismatch_trap,
  output logic                          clear_mismatch,
  input  logic [4:0][7:0]               ce_count,
  input  logic [4:0][7:0]               ue_count,
  input  logic [4:0][7:0]               fwd_count,
  input  logic [4:0][16:0]              error_trap,
  output logic [4:0]                    clear_ce,
  output logic [4:0]                    clear_ue,
  output logic [4:0]                    clear_fwd,
  output logic [4:0]                    clear_trap
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_NODE = 8'h01;
  localparam logic [7:0] ADDRESS_VC_MAP = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_INJECT = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_MISMATCH = 8'h06;
  localparam logic [7:0] ADDRESS_PORTS = 8'h10;

  logic                    execute;
  logic                    write;
  logic                    request_control;
  logic                    request_node;
  logic                    request_vc_map;
  logic                    request_threshold;
  logic                    request_inject;
  logic                    run_after;
  logic [2:0]              node_x_after;
  logic [2:0]              node_y_after;
  logic [3:0][NUM_VCS-1:0] vc_map_after;
  logic [7:0]              threshold_after;
  logic [1:0]              inject_mode;
  logic [2:0]              inject_port;
  logic                    inject_grant;
  logic [1:0]              inject_mode_idle;
  logic [1:0]              inject_mode_after;
  logic [2:0]              inject_port_after;
  logic                    inject_grant_after;
  logic [2:0]              inject_waiting;     // executed INJECT writes not yet armed
  logic                    error_summary;
  logic                    summary_next;
  logic [4:0]              hold_count;
  logic [4:0]              ue_nonzero;
  logic [4:0]              ce_over;

  // VALUES AFTER THE REQUEST
  // These assume that the request executes. cfg_valid arrives late from the
  // read check of the request, so it only enables the registers and clears.
  assign request_control = cfg_write && cfg_address == ADDRESS_CONTROL;
  assign request_node = cfg_write && cfg_address == ADDRESS_NODE && !run;
  assign request_vc_map = cfg_write && cfg_address == ADDRESS_VC_MAP && !run;
  assign request_threshold = cfg_write && cfg_address == ADDRESS_THRESHOLD;
  assign request_inject = cfg_write && cfg_address == ADDRESS_INJECT;

  assign run_after = run | (request_control & cfg_wdata[0]);
  assign node_x_after = request_node ? cfg_wdata[2:0] : node_x;
  assign node_y_after = request_node ? cfg_wdata[6:4] : node_y;
  assign threshold_after = request_threshold ? cfg_wdata[7:0] : threshold;
  assign inject_mode_idle = inject_done && inject_mode == 2'd1 && inject_waiting == '0 ? 2'd0 : inject_mode;
  assign inject_mode_after = request_inject ? cfg_wdata[1:0] : inject_mode_idle;
  assign inject_port_after = request_inject ? cfg_wdata[6:4] : inject_port;
  assign inject_grant_after = request_inject ? cfg_wdata[7] : inject_grant;
  assign cfg_inject = request_inject;

  // A class field written as zero would leave that class without a VC, so
  // the class keeps its previous map.
  always_comb
    for (int class_index = 0; class_index < 4; class_index++)
      if (request_vc_map && cfg_wdata[8 * class_index +: NUM_VCS] != '0)
        vc_map_after[class_index] = cfg_wdata[8 * class_index +: NUM_VCS];
      else
        vc_map_after[class_index] = vc_map[class_index];

  // CLEARS
  // The clears reach the counters of every input unit, so they are
  // registered and act one cycle after the request. Until then the read
  // data shows the cleared register as zero.
  // A write executes at the first read of its slot only. A replay returns the
  // response but must not clear again what a register gathered since.
  assign execute = cfg_valid & cfg_first;
  assign write = execute & cfg_write;

  always_ff @(posedge clk)
    if (reset) begin
      clear_mismatch <= 1'b0;
      clear_ce <= '0;
      clear_ue <= '0;
      clear_fwd <= '0;
      clear_trap <= '0;
    end
    else begin
      clear_mismatch <= write && cfg_address == ADDRESS_MISMATCH;
      for (int port = 0; port < 5; port++) begin
        clear_ce[port] <= write && cfg_address == ADDRESS_PORTS + 8'(4 * port);
        clear_ue[port] <= write && cfg_address == ADDRESS_PORTS + 8'(4 * port + 1);
        clear_fwd[port] <= write && cfg_address == ADDRESS_PORTS + 8'(4 * port + 2);
        clear_trap[port] <= write && cfg_address == ADDRESS_PORTS + 8'(4 * port + 3);
      end
    end

  // REGISTERS
  always_ff @(posedge clk)
    if (reset) begin
      run <= 1'b0;
      node_x <= '0;
      node_y <= '0;
      vc_map <= '1;
      threshold <= 8'd15;
      inject_mode <= '0;
      inject_port <= '0;
      inject_grant <= 1'b0;
    end
    else if (execute) begin
      run <= run_after;
      node_x <= node_x_after;
      node_y <= node_y_after;
      vc_map <= vc_map_after;
      threshold <= threshold_after;
      inject_mode <= inject_mode_after;
      inject_port <= inject_port_after;
      inject_grant <= inject_grant_after;
    end
    else
      inject_mode <= inject_mode_idle;

  // INJECTION IN FLIGHT
  // The mode reads 1 until the injection armed by the held value has acted.
  // An injection that acts while a later INJECT write waits for its response
  // to pass compare was armed by an earlier value, so it leaves the mode alone.
  always_ff @(posedge clk)
    if (reset)
      inject_waiting <= '0;
    else
      inject_waiting <= inject_waiting + 3'(write & request_inject) - 3'(inject_armed);

  // ERROR SUMMARY
  // A clear drops the error flags still waiting to be added, so the summary
  // applies it as the read data does.
  always_comb
    for (int port = 0; port < 5; port++) begin
      ue_nonzero[port] = ue_count[port] != '0 && !clear_ue[port];
      ce_over[port] = ce_count[port] > threshold && !clear_ce[port];
    end

  assign summary_next = |ue_nonzero | |ce_over;

  // The clk_safe synchroniser samples every 8 cycles, so its level is held
  // for 16 cycles after the summary falls. It is a single flop for the crossing.
  always_ff @(posedge clk)
    if (reset) begin
      error_summary <= 1'b0;
      error_level <= 1'b0;
      hold_count <= '0;
    end
    else begin
      error_summary <= summary_next;
      error_level <= summary_next | hold_count != '0;
      if (summary_next)
        hold_count <= 5'd16;
      else if (hold_count != '0)
        hold_count <= hold_count - 1'b1;
    end

  // READ DATA
  always_comb begin
    cfg_rdata = '0;
    case (cfg_address)
      ADDRESS_CONTROL:
        cfg_rdata[0] = run_after;
      ADDRESS_NODE: begin
        cfg_rdata[2:0] = node_x_after;
        cfg_rdata[6:4] = node_y_after;
      end
      ADDRESS_VC_MAP:
        for (int class_index = 0; class_index < 4; class_index++)
          cfg_rdata[8 * class_index +: NUM_VCS] = vc_map_after[class_index];
      ADDRESS_THRESHOLD:
        cfg_rdata[7:0] = threshold_after;
      ADDRESS_INJECT: begin
        cfg_rdata[1:0] = inject_mode_after;
        cfg_rdata[6:4] = inject_port_after;
        cfg_rdata[7] = inject_grant_after;
      end
      ADDRESS_STATUS:
        cfg_rdata[2:0] = {run, error_summary, fatal};
      ADDRESS_MISMATCH:
        cfg_rdata[15:0] = cfg_write || clear_mismatch ? '0 : mismatch_trap;
      default:
        for (int port = 0; port < 5; port++) begin
          if (cfg_address == ADDRESS_PORTS + 8'(4 * port))
            cfg_rdata[7:0] = cfg_write || clear_ce[port] ? '0 : ce_count[port];
          if (cfg_address == ADDRESS_PORTS + 8'(4 * port + 1))
            cfg_rdata[7:0] = cfg_write || clear_ue[port] ? '0 : ue_count[port];
          if (cfg_address == ADDRESS_PORTS + 8'(4 * port + 2))
            cfg_rdata[7:0] = cfg_write || clear_fwd[port] ? '0 : fwd_count[port];
          if (cfg_address == ADDRESS_PORTS + 8'(4 * port + 3))
            cfg_rdata[16:0] = cfg_write || clear_trap[port] ? '0 : error_trap[port];
        end
    endcase
  end

endmodule
