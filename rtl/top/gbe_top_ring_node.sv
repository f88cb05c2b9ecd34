// Register ring node: frame handling and the register map.
module gbe_top_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_first,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [15:0] ring_out_data,
  output logic        ring_out_first,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  output logic [63:0] config_fields,   // as the configuration crossing packs them
  input  logic [1:0]  status,
  input  logic [31:0] rows,
  input  logic [15:0] groups,
  input  logic [15:0] spill_bucket,
  input  logic [15:0] streams
);

  localparam logic [15:0] ENGINE_ID = 16'h6B01;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_KEY_LEN      = 8'h01;
  localparam logic [7:0] ADDR_VALUE        = 8'h02;
  localparam logic [7:0] ADDR_KEY_MAP0     = 8'h03;
  localparam logic [7:0] ADDR_KEY_MAP1     = 8'h04;
  localparam logic [7:0] ADDR_KEY_MAP2     = 8'h05;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_ROWS_LO      = 8'h09;
  localparam logic [7:0] ADDR_ROWS_HI      = 8'h0A;
  localparam logic [7:0] ADDR_GROUPS       = 8'h0B;
  localparam logic [7:0] ADDR_SPILL_BUCKET = 8'h0C;
  localparam logic [7:0] ADDR_STREAMS      = 8'h0E;

  // INPUT AND PENDING HEADER
  logic        take;
  logic        header_valid;
  logic [15:0] header;
  logic        frame_done;

  assign take       = ring_in_valid && ring_in_ready;
  assign frame_done = take && !ring_in_first && header_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      header_valid <= 1'b0;
    else if (take)
      header_valid <= ring_in_first;
  end

  always_ff @(posedge ring_clk) begin
    if (take && ring_in_first)
      header <= ring_in_data;
  end

  // HEADER DECODE
  logic [3:0]  hop;
  logic        write;
  logic        served;
  logic [7:0]  address;
  logic        access;
  logic [15:0] header_next;

  assign hop     = header[15:12];
  assign write   = header[11];
  assign served  = header[10];
  assign address = header[7:0];
  assign access  = !served && hop == 4'd0;

  always_comb begin
    header_next = header;
    if (access)
      header_next[10] = 1'b1;
    else if (!served)
      header_next[15:12] = hop - 4'd1;
  end

  // CONFIGURATION REGISTERS
  logic [5:0]  len_fixed;
  logic        len_mode;
  logic [5:0]  len_index;
  logic [2:0]  value_lane;
  logic [47:0] key_map;
  logic        register_write;

  assign register_write = frame_done && access && write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      len_fixed  <= 6'h30;
      len_mode   <= 1'b0;
      len_index  <= 6'h38;
      value_lane <= 3'd6;
      key_map    <= 48'hBA98_7654_3210;
    end else if (register_write) begin
      case (address)
        ADDR_KEY_LEN: begin
          len_fixed <= ring_in_data[5:0];
          len_mode  <= ring_in_data[7];
          len_index <= ring_in_data[13:8];
        end
        ADDR_VALUE:    value_lane     <= ring_in_data[2:0];
        ADDR_KEY_MAP0: key_map[15:0]  <= ring_in_data;
        ADDR_KEY_MAP1: key_map[31:16] <= ring_in_data;
        ADDR_KEY_MAP2: key_map[47:32] <= ring_in_data;
        default: ;
      endcase
    end
  end

  assign config_fields = {value_lane, len_index, len_fixed, len_mode, key_map};

  // READ MAP
  logic [15:0] read_data;

  always_comb begin
    case (address)
      ADDR_ID:           read_data = ENGINE_ID;
      ADDR_KEY_LEN:      read_data = {2'd0, len_index, len_mode, 1'b0, len_fixed};
      ADDR_VALUE:        read_data = {13'd0, value_lane};
      ADDR_KEY_MAP0:     read_data = key_map[15:0];
      ADDR_KEY_MAP1:     read_data = key_map[31:16];
      ADDR_KEY_MAP2:     read_data = key_map[47:32];
      ADDR_STATUS:       read_data = {14'd0, status};
      ADDR_ROWS_LO:      read_data = rows[15:0];
      ADDR_ROWS_HI:      read_data = rows[31:16];
      ADDR_GROUPS:       read_data = groups;
      ADDR_SPILL_BUCKET: read_data = spill_bucket;
      ADDR_STREAMS:      read_data = streams;
      default:           read_data = 16'd0;
    endcase
  end

  // OUTPUT
  // A finished frame loads both words at once. The input is ready only
  // while both output words are empty, so a data word always finds room.
  logic        second_valid;
  logic [15:0] second_word;
  logic        out_move;
  logic        out_valid_next;
  logic        second_valid_next;

  assign out_move = ring_out_valid && ring_out_ready;

  always_comb begin
    out_valid_next    = ring_out_valid;
    second_valid_next = second_valid;
    if (frame_done) begin
      out_valid_next    = 1'b1;
      second_valid_next = 1'b1;
    end else if (out_move) begin
      out_valid_next    = second_valid;
      second_valid_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      second_valid   <= 1'b0;
      ring_in_ready  <= 1'b0;
    end else begin
      if (frame_done)
        ring_out_first <= 1'b1;
      else if (out_move)
        ring_out_first <= 1'b0;
      ring_out_valid <= out_valid_next;
      second_valid   <= second_valid_next;
      ring_in_ready  <= !out_valid_next && !second_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_done) begin
      ring_out_data  <= header_next;
      second_word    <= (access && !write) ? read_data : ring_in_data;
    end else if (out_move) begin
      ring_out_data  <= second_word;
    end
  end

endmodule
