package gaillardia_rtr_code_pkg;

  // SIZES
  // NUM_VCS must equal the router's default, because the testbench may not override it
  localparam int NUM_PORTS = 5;
  localparam int NUM_VCS = 3;
  localparam int VB = $clog2(NUM_VCS);
  localparam int CONFIG_VC = NUM_VCS - 1;
  localparam int SLOTS = 64 / NUM_VCS;
  localparam logic [NUM_VCS-1:0] ALL_VCS = '1;

  localparam int PORT_L = 0;
  localparam int PORT_N = 1;
  localparam int PORT_E = 2;
  localparam int PORT_S = 3;
  localparam int PORT_W = 4;

  localparam logic [1:0] TYPE_BODY = 2'd0;
  localparam logic [1:0] TYPE_HEAD = 2'd1;
  localparam logic [1:0] TYPE_TAIL = 2'd2;
  localparam logic [1:0] TYPE_SINGLE = 2'd3;

  typedef enum int {CODE_CLEAN, CODE_CE, CODE_UE, CODE_SPECIAL} code_kind_t;

  typedef struct {
    code_kind_t kind;
    logic [63:0] word;        // codeword as the router forwards it
    logic [55:0] data;        // data after correction
    logic [7:0] syndrome;
  } decode_t;

  // HSIAO (64,56) MATRIX
  function automatic logic [55:0][7:0] hsiao_columns();
    logic [55:0][7:0] columns;
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    return columns;
  endfunction

  function automatic logic [7:0][55:0] hsiao_masks();
    logic [55:0][7:0] columns;
    logic [7:0][55:0] masks;
    columns = hsiao_columns();
    masks = '0;
    for (int bit_index = 0; bit_index < 56; bit_index++)
      for (int row = 0; row < 8; row++)
        masks[row][bit_index] = columns[bit_index][row];
    return masks;
  endfunction

  localparam logic [55:0][7:0] COLUMNS = hsiao_columns();
  localparam logic [7:0][55:0] ROW_MASKS = hsiao_masks();

  function automatic logic [7:0] check_bits(logic [55:0] data);
    logic [7:0] check;
    for (int row = 0; row < 8; row++)
      check[row] = ^(data & ROW_MASKS[row]);
    return check;
  endfunction

  function automatic logic [63:0] encode(logic [55:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic logic [7:0] syndrome(logic [63:0] word);
    return word[63:56] ^ check_bits(word[55:0]);
  endfunction

  // Column of any codeword bit, data or check
  function automatic logic [7:0] column(int bit_index);
    if (bit_index < 56)
      return COLUMNS[bit_index];
    return 8'(1 << (bit_index - 56));
  endfunction

  function automatic decode_t decode(logic [63:0] word);
    decode_t result;
    logic [7:0] value;
    value = syndrome(word);
    result.syndrome = value;
    result.word = word;
    result.data = word[55:0];
    result.kind = CODE_CLEAN;
    if (value == 8'h00) begin
      result.kind = CODE_CLEAN;
    end else if (value == 8'hFF) begin
      result.kind = CODE_SPECIAL;
    end else if ($countones(value) == 1) begin
      result.kind = CODE_CE;
      result.word = encode(word[55:0]);
    end else if ($countones(value) == 3) begin
      result.kind = CODE_CE;
      for (int bit_index = 0; bit_index < 56; bit_index++)
        if (COLUMNS[bit_index] == value)
          result.data[bit_index] = ~word[bit_index];
      result.word = encode(result.data);
    end else begin
      result.kind = CODE_UE;
    end
    return result;
  endfunction

  // Word as it leaves the read stage of an input unit
  function automatic logic [63:0] forward(logic [63:0] word);
    decode_t result;
    result = decode(word);
    if (result.kind == CODE_UE)
      return {check_bits(word[55:0]) ^ 8'hFF, word[55:0]};
    return result.word;
  endfunction

  function automatic logic [63:0] mark_special(logic [63:0] word);
    return {check_bits(word[55:0]) ^ 8'hFF, word[55:0]};
  endfunction

  function automatic bit usable(code_kind_t kind);
    return kind == CODE_CLEAN || kind == CODE_CE;
  endfunction

  // ROUTING
  function automatic int route(int x, int y, int dest_x, int dest_y);
    if (dest_x > x) return PORT_E;
    if (dest_x < x) return PORT_W;
    if (dest_y > y) return PORT_N;
    if (dest_y < y) return PORT_S;
    return PORT_L;
  endfunction

  function automatic int next_port(int x, int y, int out_port, int dest_x, int dest_y);
    case (out_port)
      PORT_N: return route(x, y + 1, dest_x, dest_y);
      PORT_E: return route(x + 1, y, dest_x, dest_y);
      PORT_S: return route(x, y - 1, dest_x, dest_y);
      PORT_W: return route(x - 1, y, dest_x, dest_y);
      default: return PORT_L;
    endcase
  endfunction

  // FLIT FIELDS
  function automatic logic [55:0] head_data(logic [1:0] flit_type, int port, int dest_x, int dest_y,
                                            int traffic_class, bit kind, logic [41:0] payload);
    logic [55:0] data;
    data[1:0] = flit_type;
    data[4:2] = 3'(port);
    data[7:5] = 3'(dest_x);
    data[10:8] = 3'(dest_y);
    data[12:11] = 2'(traffic_class);
    data[13] = kind;
    data[55:14] = payload;
    return data;
  endfunction

  function automatic logic [55:0] plain_data(logic [1:0] flit_type, logic [53:0] payload);
    return {payload, flit_type};
  endfunction

  function automatic logic [127:0] make_flit(logic [55:0] data0, logic [55:0] data1);
    return {encode(data1), encode(data0)};
  endfunction

  function automatic logic [55:0] config_data0(bit write, logic [7:0] address, logic [32:0] tag);
    logic [55:0] data;
    data = head_data(TYPE_SINGLE, PORT_L, 0, 0, 0, 1'b1, 42'd0);
    data[14] = write;
    data[22:15] = address;
    data[55:23] = tag;
    return data;
  endfunction

  function automatic logic [55:0] config_data1(logic [31:0] value, logic [21:0] tag);
    return {tag, value, TYPE_SINGLE};
  endfunction

  function automatic string port_name(int port);
    case (port)
      PORT_L: return "L";
      PORT_N: return "N";
      PORT_E: return "E";
      PORT_S: return "S";
      PORT_W: return "W";
      default: return "?";
    endcase
  endfunction

endpackage
