package gaillardia_rtr_model_pkg;

  import gaillardia_rtr_code_pkg::*;

  typedef struct {
    logic [127:0] stored;       // both words as buffered after the input register
    logic [127:0] expected;     // data flit as it must leave
    int out_port;
    logic [NUM_VCS-1:0] vc_mask;  // output VCs that the packet may take
    int slot;
    bit head;
    bit tail;
    bit is_config;
    int rx_edge;
  } entry_t;

  // Arrays of queues are avoided because Verilator loses push_back on an indexed queue
  class entry_queue;
    entry_t list [$];

    function void push(entry_t entry);
      list.push_back(entry);
    endfunction

    function entry_t front();
      return list[0];
    endfunction

    function void pop();
      void'(list.pop_front());
    endfunction

    function int count();
      return list.size();
    endfunction

    function void clear();
      list.delete();
    endfunction
  endclass

  typedef struct {
    bit overridden;
    logic [31:0] mask;
    logic [31:0] value;
    bit done;
    logic [31:0] data;
    int rx_edge;
    int tx_edge;
  } request_t;

  typedef struct {
    logic [31:0] value;
    logic [31:0] care;
    bit has_alternative;
    logic [31:0] alternative;
  } register_value_t;

  class router_model;

    // REPORTING
    int errors;
    int shown_limit = 40;
    string phase = "start";
    int edge_index;

    // REGISTERS
    bit run;
    int node_x;
    int node_y;
    logic [NUM_VCS-1:0] vc_map [4];
    logic [7:0] threshold;
    logic [1:0] inject_mode;
    logic [2:0] inject_port;
    bit inject_grant;
    bit inject_known;
    bit fatal_known;
    bit fatal;
    bit mismatch_known;
    logic [15:0] mismatch;
    int ce_count [NUM_PORTS];
    int ue_count [NUM_PORTS];
    int fwd_count [NUM_PORTS];
    logic [16:0] trap [NUM_PORTS];
    bit trap_has_alternative [NUM_PORTS];
    logic [16:0] trap_alternative [NUM_PORTS];
    int trap_edge [NUM_PORTS];        // edge of the flit that filled the trap
    int clear_edge [NUM_PORTS][4];    // CE, UE, FWD, trap

    // ERROR SUMMARY HISTORY
    bit summary;
    bit summary_known;
    int summary_edge;
    realtime summary_time;
    realtime fatal_time;

    // TRAFFIC
    entry_queue queue [NUM_PORTS][NUM_VCS];
    bit packet_open [NUM_PORTS][NUM_VCS];
    int packet_out [NUM_PORTS][NUM_VCS];
    logic [NUM_VCS-1:0] packet_mask [NUM_PORTS][NUM_VCS];
    int written [NUM_PORTS][NUM_VCS];
    bit owner_valid [NUM_PORTS][NUM_VCS];
    int owner_port [NUM_PORTS][NUM_VCS];
    int owner_vc [NUM_PORTS][NUM_VCS];
    int delivered [NUM_PORTS][NUM_VCS];
    int credits [NUM_PORTS][NUM_VCS];
    int run_request_edge;
    bit fatal_seen;
    int fatal_seen_edge;

    // Routing state as of the last request received on the configuration VC. Requests run in
    // order and coordinates lock with run, so this equals the state that a data flit meets.
    bit route_run;
    int route_x;
    int route_y;
    logic [NUM_VCS-1:0] route_map [4];

    // CONFIGURATION REQUESTS
    request_t request [int];

    // FIGURES
    bit latency_enabled;
    int max_latency;
    int max_latency_edge;
    int last_error_edge [NUM_PORTS];

    function new();
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++)
          queue[p][v] = new();
      errors = 0;
      max_latency = 0;
      reset_all();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= shown_limit)
        $display("BENCH ERROR [%s] edge %0d: %s", phase, edge_index, message);
      else if (errors == shown_limit + 1)
        $display("BENCH ERROR further errors not shown");
    endfunction

    function void reset_all();
      run = 0;
      node_x = 0;
      node_y = 0;
      for (int c = 0; c < 4; c++)
        vc_map[c] = ALL_VCS;
      threshold = 8'd15;
      inject_mode = 0;
      inject_port = 0;
      inject_grant = 0;
      inject_known = 1;
      fatal_known = 1;
      fatal = 0;
      mismatch_known = 1;
      mismatch = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        ce_count[p] = 0;
        ue_count[p] = 0;
        fwd_count[p] = 0;
        trap[p] = 0;
        trap_has_alternative[p] = 0;
        trap_alternative[p] = 0;
        trap_edge[p] = -1;
        for (int k = 0; k < 4; k++)
          clear_edge[p][k] = -1;
        for (int v = 0; v < NUM_VCS; v++) begin
          queue[p][v].clear();
          packet_open[p][v] = 0;
          packet_out[p][v] = 0;
          packet_mask[p][v] = 0;
          owner_valid[p][v] = 0;
          owner_port[p][v] = 0;
          owner_vc[p][v] = 0;
          delivered[p][v] = 0;
          credits[p][v] = 0;
          written[p][v] = 0;
        end
      end
      run_request_edge = -1;
      route_run = 0;
      route_x = 0;
      route_y = 0;
      for (int c = 0; c < 4; c++)
        route_map[c] = ALL_VCS;
      fatal_seen = 0;
      fatal_seen_edge = -1;
      request.delete();
      summary = 0;
      summary_known = 1;
      summary_edge = edge_index;
      summary_time = $realtime;
      fatal_time = $realtime;
    endfunction

    // ERROR SUMMARY
    function bit summary_level();
      for (int p = 0; p < NUM_PORTS; p++)
        if (ue_count[p] != 0 || ce_count[p] > int'(threshold))
          return 1;
      return 0;
    endfunction

    function void update_summary();
      bit level;
      level = summary_level();
      if (level != summary) begin
        summary = level;
        summary_edge = edge_index;
        summary_time = $realtime;
      end
    endfunction

    function void set_fatal(bit known, bit level);
      if (known != fatal_known || level != fatal)
        fatal_time = $realtime;
      fatal_known = known;
      fatal = level;
    endfunction

    // COUNTERS AND TRAPS
    function void count_error(int port, int which, int word, int slot, logic [7:0] syndrome_value, bit alternative);
      if (which == 0) begin
        if (clear_edge[port][0] != edge_index && ce_count[port] < 255)
          ce_count[port]++;
      end else begin
        if (clear_edge[port][1] != edge_index && ue_count[port] < 255)
          ue_count[port]++;
      end
      if (clear_edge[port][3] == edge_index)
        return;
      if (alternative) begin
        trap_has_alternative[port] = 1;
        trap_alternative[port] = {syndrome_value, 6'(slot), 1'(word), 1'(which), 1'b1};
      end else if (!trap[port][0]) begin
        trap[port] = {syndrome_value, 6'(slot), 1'(word), 1'(which), 1'b1};
        trap_edge[port] = edge_index;
      end
    endfunction

    // Both halves of one read are decoded together, so either may be the one trapped.
    function void count_read(int port, int slot, logic [127:0] stored);
      decode_t result [2];
      bit trap_empty;
      int first_error;
      trap_empty = !trap[port][0] && clear_edge[port][3] != edge_index;
      first_error = -1;
      for (int w = 0; w < 2; w++)
        result[w] = decode(w == 0 ? stored[63:0] : stored[127:64]);
      for (int w = 0; w < 2; w++) begin
        case (result[w].kind)
          CODE_CE, CODE_UE: begin
            bit alternative;
            last_error_edge[port] = edge_index;
            alternative = trap_empty && first_error >= 0;
            count_error(port, result[w].kind == CODE_UE ? 1 : 0, w, slot, result[w].syndrome, alternative);
            if (first_error < 0)
              first_error = w;
          end
          CODE_SPECIAL: begin
            if (clear_edge[port][2] != edge_index && fwd_count[port] < 255)
              fwd_count[port]++;
          end
          default: ;
        endcase
      end
      update_summary();
    endfunction

    // REGISTER FILE
    function register_value_t execute(bit write, logic [7:0] address, logic [31:0] data);
      register_value_t result;
      int port;
      result.value = 0;
      result.care = 32'hFFFF_FFFF;
      result.has_alternative = 0;
      result.alternative = 0;
      port = (int'(address) - 16) / 4;
      if (address < 8'h10 || address > 8'h23) port = -1;
      case (address)
        8'h00: begin
          if (write && data[0])
            run = 1;
          result.value = {31'd0, run};
        end
        8'h01: begin
          if (write && !run) begin
            node_x = int'(data[2:0]);
            node_y = int'(data[6:4]);
          end
          result.value = {25'd0, 3'(node_y), 1'b0, 3'(node_x)};
        end
        8'h02: begin
          // A class field written as zero keeps its old map
          if (write && !run)
            for (int c = 0; c < 4; c++)
              if (data[8 * c +: NUM_VCS] != '0)
                vc_map[c] = data[8 * c +: NUM_VCS];
          for (int c = 0; c < 4; c++)
            result.value[8 * c +: 8] = 8'(vc_map[c]);
        end
        8'h03: begin
          if (write)
            threshold = data[7:0];
          update_summary();
          result.value = {24'd0, threshold};
        end
        8'h04: begin
          if (write) begin
            inject_mode = data[1:0];
            inject_port = data[6:4];
            inject_grant = data[7];
            inject_known = data[1:0] != 2'd1;
          end
          result.value = {24'd0, inject_grant, inject_port, 2'd0, inject_mode};
          if (!inject_known) begin
            result.has_alternative = 1;
            result.alternative = {24'd0, inject_grant, inject_port, 4'd0};
          end
        end
        8'h05: begin
          result.value = {29'd0, run, summary, fatal};
          if (!fatal_known)
            result.care[0] = 1'b0;
          if (!summary_known)
            result.care[1] = 1'b0;
          if (edge_index - summary_edge <= 3) begin
            result.has_alternative = 1;
            result.alternative = result.value ^ 32'd2;
          end
        end
        8'h06: begin
          if (write) begin
            mismatch = 0;
            mismatch_known = 1;
          end
          result.value = {16'd0, mismatch};
          if (!mismatch_known)
            result.care = 0;
        end
        default: begin
          if (port >= 0) begin
            case (address[1:0])
              2'd0: begin
                if (write) begin
                  ce_count[port] = 0;
                  clear_edge[port][0] = edge_index;
                  update_summary();
                end
                result.value = ce_count[port];
              end
              2'd1: begin
                if (write) begin
                  ue_count[port] = 0;
                  clear_edge[port][1] = edge_index;
                  update_summary();
                end
                result.value = ue_count[port];
              end
              2'd2: begin
                if (write) begin
                  fwd_count[port] = 0;
                  clear_edge[port][2] = edge_index;
                end
                result.value = fwd_count[port];
              end
              default: begin
                if (write) begin
                  trap[port] = 0;
                  trap_has_alternative[port] = 0;
                  clear_edge[port][3] = edge_index;
                end
                result.value = {15'd0, trap[port]};
                // A trap read shows only errors read two or more cycles before it, so a trap
                // filled by the flit that left one edge earlier still reads as empty.
                if (trap[port][0] && edge_index - trap_edge[port] < 2) begin
                  result.value = 0;
                end else if (trap_has_alternative[port]) begin
                  result.has_alternative = 1;
                  result.alternative = {15'd0, trap_alternative[port]};
                end
              end
            endcase
          end
        end
      endcase
      return result;
    endfunction

    // INPUT REGISTER
    function void receive(int port, int vc, logic [127:0] flit);
      decode_t word0;
      decode_t word1;
      entry_t entry;
      logic [1:0] flit_type;
      logic [55:0] data0;
      int out_port;
      int traffic_class;

      // Slots of a VC fill in order and wrap within the VC
      entry.slot = vc * SLOTS + written[port][vc] % SLOTS;
      written[port][vc]++;

      word0 = decode(flit[63:0]);
      word1 = decode(flit[127:64]);
      // Whether such a flit is counted is not specified, so the summary is no longer known
      if (!usable(word0.kind) && !usable(word1.kind)) begin
        summary_known = 0;
        return;
      end
      flit_type = usable(word0.kind) ? word0.data[1:0] : word1.data[1:0];
      data0 = word0.data;
      entry.head = flit_type[0];
      entry.tail = flit_type[1];
      entry.is_config = port == PORT_L && vc == CONFIG_VC;
      entry.rx_edge = edge_index;
      entry.stored = flit;
      entry.vc_mask = ALL_VCS;

      if (entry.is_config) begin
        if (request.exists(int'(data0[54:23])))
          request[int'(data0[54:23])].rx_edge = edge_index;
        if (!entry.head || !entry.tail)
          fail($sformatf("bench sent a flit of type %0d on the configuration VC", flit_type));
        entry.out_port = PORT_L;
        entry.vc_mask = NUM_VCS'(1 << CONFIG_VC);
        if (usable(word0.kind) && usable(word1.kind) && data0[13] && data0[14]) begin
          case (data0[22:15])
            8'h00: begin
              if (word1.data[2]) begin
                route_run = 1;
                if (run_request_edge < 0)
                  run_request_edge = edge_index;
              end
            end
            8'h01: begin
              if (!route_run) begin
                route_x = int'(word1.data[4:2]);
                route_y = int'(word1.data[8:6]);
              end
            end
            8'h02: begin
              if (!route_run)
                for (int c = 0; c < 4; c++)
                  route_map[c] = word1.data[2 + 8 * c +: NUM_VCS];
            end
            default: ;
          endcase
        end
        entry.expected = 'x;
        queue[port][vc].push(entry);
        return;
      end

      if (entry.head) begin
        if (packet_open[port][vc])
          fail($sformatf("bench sent a head on %s VC %0d inside a packet", port_name(port), vc));
        traffic_class = int'(data0[12:11]);
        if (!usable(word0.kind)) begin
          out_port = PORT_L;
          entry.vc_mask = ALL_VCS;
        end else if (data0[4:2] > 3'd4) begin
          out_port = PORT_L;
          entry.vc_mask = route_map[traffic_class];
        end else begin
          int next;
          logic [2:0] old_field;
          logic [2:0] new_field;
          logic [7:0] delta;
          out_port = int'(data0[4:2]);
          entry.vc_mask = route_map[traffic_class];
          next = next_port(route_x, route_y, out_port, int'(data0[7:5]), int'(data0[10:8]));
          old_field = data0[4:2];
          new_field = 3'(next);
          delta = 0;
          for (int b = 0; b < 3; b++)
            if (old_field[b] != new_field[b])
              delta ^= column(2 + b);
          entry.stored[4:2] = new_field;
          entry.stored[63:56] = flit[63:56] ^ delta;
        end
        // VC V-1 of output L carries configuration responses only
        if (out_port == PORT_L)
          entry.vc_mask[CONFIG_VC] = 1'b0;
        entry.out_port = out_port;
        packet_open[port][vc] = !entry.tail;
        packet_out[port][vc] = out_port;
        packet_mask[port][vc] = entry.vc_mask;
      end else begin
        if (!packet_open[port][vc])
          fail($sformatf("bench sent a body or tail on %s VC %0d outside a packet", port_name(port), vc));
        entry.out_port = packet_out[port][vc];
        entry.vc_mask = packet_mask[port][vc];
        if (entry.tail)
          packet_open[port][vc] = 0;
      end
      entry.expected = {forward(entry.stored[127:64]), forward(entry.stored[63:0])};
      queue[port][vc].push(entry);
    endfunction

    // CONFIGURATION RESPONSE
    function bit check_response(entry_t entry, logic [127:0] seen, int tx_edge, output string reason);
      decode_t word0;
      decode_t word1;
      register_value_t reg_value;
      logic [127:0] expected;
      logic [55:0] data1;
      int tag;
      bit match;

      word0 = decode(entry.stored[63:0]);
      word1 = decode(entry.stored[127:64]);
      tag = int'(entry.stored[54:23]);
      reason = "";
      expected = {forward(entry.stored[127:64]), forward(entry.stored[63:0])};
      if (!usable(word0.kind) || !usable(word1.kind) || !word0.data[13]) begin
        match = seen == expected;
        if (!match)
          reason = $sformatf("returned flit %032h, expected %032h", seen, expected);
        note_response(tag, seen, tx_edge);
        count_read(PORT_L, entry.slot, entry.stored);
        return match;
      end

      reg_value = execute(word0.data[14], word0.data[22:15], word1.data[33:2]);
      if (request.exists(tag) && request[tag].overridden) begin
        reg_value.care = request[tag].mask;
        reg_value.value = request[tag].value;
        reg_value.has_alternative = 0;
      end
      data1 = word1.data;
      data1[33:2] = reg_value.value;
      expected[127:64] = encode(data1);
      match = seen[63:0] == expected[63:0] && seen[119:98] == expected[119:98] && seen[65:64] == expected[65:64];
      if (seen[127:120] != check_bits(seen[119:64]))
        match = 0;
      if (((seen[97:66] ^ reg_value.value) & reg_value.care) != 0)
        if (!reg_value.has_alternative || ((seen[97:66] ^ reg_value.alternative) & reg_value.care) != 0)
          match = 0;
      if (!match)
        reason = $sformatf("%s address %02h: returned %032h (data %08h), expected %032h (data %08h care %08h)",
                           word0.data[14] ? "write" : "read", word0.data[22:15], seen, seen[97:66],
                           expected, reg_value.value, reg_value.care);
      note_response(tag, seen, tx_edge);
      count_read(PORT_L, entry.slot, entry.stored);
      return match;
    endfunction

    function void note_response(int tag, logic [127:0] seen, int tx_edge);
      if (!request.exists(tag))
        return;
      request[tag].done = 1;
      request[tag].data = seen[97:66];
      request[tag].tx_edge = tx_edge;
    endfunction

    // OUTPUT REGISTER
    function void deliver(int port, int vc, logic [127:0] flit);
      int in_port;
      int in_vc;
      bit found;
      string reason;
      entry_t entry;

      found = 0;
      if (owner_valid[port][vc]) begin
        in_port = owner_port[port][vc];
        in_vc = owner_vc[port][vc];
        if (queue[in_port][in_vc].count() == 0) begin
          fail($sformatf("flit on %s VC %0d continues a packet from %s VC %0d that has no flit left: %032h",
                         port_name(port), vc, port_name(in_port), in_vc, flit));
          return;
        end
        entry = queue[in_port][in_vc].front();
        if (entry.head || entry.expected != flit) begin
          fail($sformatf("flit on %s VC %0d inside a packet from %s VC %0d: seen %032h, expected %032h%s",
                         port_name(port), vc, port_name(in_port), in_vc, flit, entry.expected,
                         entry.head ? " (the next flit of that input VC is a head)" : ""));
          return;
        end
        found = 1;
      end else begin
        for (int p = 0; p < NUM_PORTS && !found; p++)
          for (int v = 0; v < NUM_VCS && !found; v++) begin
            if (queue[p][v].count() == 0)
              continue;
            entry = queue[p][v].front();
            if (!entry.head || entry.out_port != port)
              continue;
            if (entry.is_config) begin
              if (vc == CONFIG_VC && flit[63:0] == forward(entry.stored[63:0])) begin
                found = 1;
                in_port = p;
                in_vc = v;
              end
            end else if (entry.expected == flit) begin
              found = 1;
              in_port = p;
              in_vc = v;
            end
          end
        if (!found) begin
          string candidates;
          candidates = "";
          for (int p = 0; p < NUM_PORTS; p++)
            for (int v = 0; v < NUM_VCS; v++) begin
              entry_t next;
              if (queue[p][v].count() == 0)
                continue;
              next = queue[p][v].front();
              if (next.out_port != port)
                continue;
              candidates = {candidates, $sformatf("\n    next from %s VC %0d: %032h%s", port_name(p), v,
                            next.is_config ? next.stored : next.expected,
                            next.is_config ? " (configuration request)" : next.head ? "" : " (body)")};
            end
          fail($sformatf("unexpected flit on %s VC %0d: %032h%s", port_name(port), vc, flit,
                         candidates == "" ? " (no flit is due on this output)" : candidates));
          return;
        end
        if (!entry.vc_mask[vc])
          fail($sformatf("packet from %s VC %0d left on %s VC %0d, outside its allowed VCs %b",
                         port_name(in_port), in_vc, port_name(port), vc, entry.vc_mask));
      end

      if (fatal_seen && edge_index >= fatal_seen_edge && !entry.is_config)
        fail($sformatf("flit from %s VC %0d left on %s VC %0d after the fatal fault: %032h",
                       port_name(in_port), in_vc, port_name(port), vc, flit));
      if (entry.is_config) begin
        if (!check_response(entry, flit, edge_index, reason))
          fail($sformatf("configuration response on L VC %0d: %s", vc, reason));
      end else begin
        count_read(in_port, entry.slot, entry.stored);
      end
      queue[in_port][in_vc].pop();
      delivered[in_port][in_vc]++;
      if (latency_enabled && edge_index - entry.rx_edge > max_latency) begin
        max_latency = edge_index - entry.rx_edge;
        max_latency_edge = edge_index;
      end
      owner_valid[port][vc] = !entry.tail;
      owner_port[port][vc] = in_port;
      owner_vc[port][vc] = in_vc;
    endfunction

    // CREDITS TO UPSTREAM SENDERS
    function void credit(int port, int vc);
      credits[port][vc]++;
      if (!(port == PORT_L && vc == CONFIG_VC)) begin
        if (run_request_edge < 0 || edge_index <= run_request_edge)
          fail($sformatf("credit for %s VC %0d before the run bit was requested", port_name(port), vc));
        if (fatal_seen && edge_index >= fatal_seen_edge)
          fail($sformatf("credit for %s VC %0d after the fatal fault", port_name(port), vc));
      end
      if (credits[port][vc] > SLOTS + delivered[port][vc])
        fail($sformatf("credit %0d for %s VC %0d with only %0d flits delivered from it (%0d slots)",
                       credits[port][vc], port_name(port), vc, delivered[port][vc], SLOTS));
    endfunction

    function bit idle();
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++)
          if (queue[p][v].count() != 0)
            return 0;
      return 1;
    endfunction

    // End of a phase: nothing lost, no open packet, every slot returned exactly once
    function void check_drained(bit data_credits);
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < NUM_VCS; v++) begin
          if (queue[p][v].count() != 0)
            fail($sformatf("%0d flits from %s VC %0d never left (next %032h to %s)", queue[p][v].count(),
                           port_name(p), v, queue[p][v].front().expected, port_name(queue[p][v].front().out_port)));
          if (owner_valid[p][v])
            fail($sformatf("packet on %s VC %0d never finished", port_name(p), v));
          if ((p == PORT_L && v == CONFIG_VC) || data_credits)
            if (credits[p][v] != SLOTS + delivered[p][v])
              fail($sformatf("%s VC %0d returned %0d credits for %0d flits, expected %0d",
                             port_name(p), v, credits[p][v], delivered[p][v], SLOTS + delivered[p][v]));
        end
    endfunction

  endclass

endpackage
