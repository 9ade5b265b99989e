// Control and timing

module ctrl_timing
  import cpri_dfr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // link words and position from the aligner
  input  logic [63:0]           data,
  input  logic                  locked,
  input  logic [2:0]            lane,
  input  logic [4:0]            word,
  input  logic [7:0]            bf,
  input  logic [7:0]            hf,
  input  logic                  hf_start,
  input  logic                  lof_seen,

  // uplink framer ports (ulk_hf_strobe raw, registered here)
  input  logic                  ulk_hf_strobe,
  input  logic                  ulk_rd_ready,
  output logic                  ulk_rd_valid,
  output logic [31:0]           ulk_rd_data,

  // slot map
  output logic [63:0][5:0]      map_shadow,
  output logic                  map_swap_req,
  input  logic                  map_swap_done,
  input  logic [63:0][5:0]      map_active,
  input  logic                  map_conflict,

  // master copies of the local registers, to cfg_bridge
  output logic [7:0]            carrier_enable,
  output logic [2:0]            ref_carrier,
  output logic [15:0]           read_offset,
  output logic [20:0]           frame_cycles,
  output logic [3:0]            loop_kp,
  output logic [3:0]            loop_ki,
  output logic                  local_write,
  output logic                  coef_write,
  output logic [5:0]            coef_addr,
  output logic [63:0]           coef_data,

  // local status and events, from cfg_bridge
  input  logic [9:0]            local_fill,
  input  logic                  local_running,
  input  logic                  local_cfg_valid,
  input  logic                  coef_loaded,
  input  logic                  slip_seen,
  input  logic                  missing_seen,
  input  logic                  overflow_seen,
  input  logic                  underflow_seen,
  input  logic                  local_reset_seen
);
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_LINK_STATUS    = 16'h0001;
  localparam logic [15:0] ADDR_STICKY         = 16'h0002;
  localparam logic [15:0] ADDR_CRC_ERRORS     = 16'h0003;
  localparam logic [15:0] ADDR_BAD_PACKETS    = 16'h0004;
  localparam logic [15:0] ADDR_READ_DROPS     = 16'h0005;
  localparam logic [15:0] ADDR_HF_RX_TIME     = 16'h0006;
  localparam logic [15:0] ADDR_HF_TX_TIME     = 16'h0007;
  localparam logic [15:0] ADDR_LOCAL_STATUS   = 16'h0008;
  localparam logic [15:0] ADDR_MAP_SWAP       = 16'h0009;
  localparam logic [15:0] ADDR_TIME           = 16'h000A;
  localparam logic [15:0] ADDR_CARRIER_ENABLE = 16'h0200;
  localparam logic [15:0] ADDR_REF_CARRIER    = 16'h0201;
  localparam logic [15:0] ADDR_READ_OFFSET    = 16'h0202;
  localparam logic [15:0] ADDR_FRAME_CYCLES   = 16'h0203;
  localparam logic [15:0] ADDR_LOOP_GAIN      = 16'h0204;

  localparam logic [7:0] TYPE_NONE  = 8'h00;
  localparam logic [7:0] TYPE_WRITE = 8'h01;
  localparam logic [7:0] TYPE_READ  = 8'h02;

  function automatic logic [15:0] crc16(input logic [55:0] message);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // keep the first control word cycle
  logic        packet_word;
  logic        first_load;
  logic        first_clk;
  logic [63:0] first_word;

  assign packet_word = locked && (bf[5:4] != 2'b00);
  assign first_load  = packet_word && (word == 5'd0);

  clk_gate u_first_gate (
    .clk     (clk),
    .en      (first_load),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= data;
  end

  // take bytes 0 to 8 from the second cycle, shifted by the K28.5 lane
  logic         packet_load;
  logic         packet_clk;
  logic [127:0] window;
  logic [71:0]  packet_next;
  logic [71:0]  packet;
  logic         packet_valid;

  assign packet_load = packet_word && (word == 5'd1);
  assign window      = {data, first_word};

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      packet_next[71 - 8*b -: 8] = window[8*(b + int'(lane)) +: 8];
    end
  end

  clk_gate u_packet_gate (
    .clk     (clk),
    .en      (packet_load),
    .test_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= packet_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= packet_load;
    end
  end

  // check CRC and type
  logic [7:0]  packet_type;
  logic        crc_good;
  logic        command_clk;
  logic        cmd_write;
  logic        cmd_read;
  logic        crc_error;
  logic        bad_packet;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_data;

  assign packet_type = packet[71:64];
  assign crc_good    = crc16(packet[71:16]) == packet[15:0];

  clk_gate u_command_gate (
    .clk     (clk),
    .en      (packet_valid),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_addr <= packet[63:48];
    cmd_data <= packet[47:16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_write  <= 1'b0;
      cmd_read   <= 1'b0;
      crc_error  <= 1'b0;
      bad_packet <= 1'b0;
    end else begin
      cmd_write  <= packet_valid && crc_good && (packet_type == TYPE_WRITE);
      cmd_read   <= packet_valid && crc_good && (packet_type == TYPE_READ);
      crc_error  <= packet_valid && !crc_good && (packet_type != TYPE_NONE);
      bad_packet <= packet_valid && crc_good && (packet_type != TYPE_NONE)
                    && (packet_type != TYPE_WRITE) && (packet_type != TYPE_READ);
    end
  end

  // decode writes
  logic        map_write;
  logic        coef_range;
  logic        write_sticky;
  logic        write_crc_errors;
  logic        write_bad_packets;
  logic        write_read_drops;
  logic        write_map_swap;
  logic [4:0]  write_local;

  assign map_write         = cmd_write && (cmd_addr[15:6] == 10'b0000_0001_00);
  assign coef_range        = cmd_addr[15:7] == 9'b0001_0000_0;
  assign write_sticky      = cmd_write && (cmd_addr == ADDR_STICKY);
  assign write_crc_errors  = cmd_write && (cmd_addr == ADDR_CRC_ERRORS);
  assign write_bad_packets = cmd_write && (cmd_addr == ADDR_BAD_PACKETS);
  assign write_read_drops  = cmd_write && (cmd_addr == ADDR_READ_DROPS);
  assign write_map_swap    = cmd_write && (cmd_addr == ADDR_MAP_SWAP) && cmd_data[0];

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      write_local[r] = cmd_write && (cmd_addr == ADDR_CARRIER_ENABLE + 16'(r));
    end
  end

  // shadow map entries, each on its own gated clock
  for (genvar k = 0; k < MAP_ENTRIES; k++) begin : g_shadow
    logic entry_clk;

    clk_gate u_gate (
      .clk     (clk),
      .en      (map_write && (cmd_addr[5:0] == 6'(k))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [5:0] entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 6'(k);
      end else begin
        entry <= cmd_data[5:0];
      end
    end

    assign map_shadow[k] = entry;
  end

  // master copies of the local registers
  logic [4:0] local_clk;

  for (genvar r = 0; r < 5; r++) begin : g_local_gate
    clk_gate u_gate (
      .clk     (clk),
      .en      (write_local[r]),
      .test_en (scan_en),
      .gclk    (local_clk[r])
    );
  end

  always_ff @(posedge local_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_enable <= 8'hFF;
    end else begin
      carrier_enable <= cmd_data[7:0];
    end
  end

  always_ff @(posedge local_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      ref_carrier <= 3'd0;
    end else begin
      ref_carrier <= cmd_data[2:0];
    end
  end

  always_ff @(posedge local_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      read_offset <= 16'd0;
    end else begin
      read_offset <= cmd_data[15:0];
    end
  end

  always_ff @(posedge local_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycles <= 21'd1228800;
    end else begin
      frame_cycles <= cmd_data[20:0];
    end
  end

  always_ff @(posedge local_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      loop_kp <= 4'hC;
      loop_ki <= 4'h3;
    end else begin
      loop_kp <= cmd_data[3:0];
      loop_ki <= cmd_data[11:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_write <= 1'b0;
    end else begin
      local_write <= |write_local;
    end
  end

  // stage coefficient words
  logic       coef_lo_write;
  logic       coef_hi_write;
  logic       coef_clk;
  logic [31:0] coef_lo;

  assign coef_lo_write = cmd_write && coef_range && !cmd_addr[0];
  assign coef_hi_write = cmd_write && coef_range && cmd_addr[0];

  clk_gate u_coef_gate (
    .clk     (clk),
    .en      (coef_lo_write),
    .test_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_lo <= '0;
    end else begin
      coef_lo <= cmd_data;
    end
  end

  assign coef_write = coef_hi_write;
  assign coef_addr  = cmd_addr[6:1];
  assign coef_data  = {cmd_data, coef_lo};

  // slot map swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_swap_req <= 1'b0;
    end else if (write_map_swap) begin
      map_swap_req <= 1'b1;
    end else if (map_swap_done) begin
      map_swap_req <= 1'b0;
    end
  end

  // sticky bits, an event beats a clear
  logic [6:0] sticky;
  logic [6:0] sticky_event;

  assign sticky_event = {underflow_seen, overflow_seen, missing_seen, slip_seen,
                         local_reset_seen, map_conflict, lof_seen};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else if (write_sticky) begin
      sticky <= (sticky & ~cmd_data[6:0]) | sticky_event;
    end else begin
      sticky <= sticky | sticky_event;
    end
  end

  // error counters
  logic        read_dropped;
  logic [15:0] crc_errors;
  logic [15:0] bad_packets;
  logic [15:0] read_drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_errors  <= '0;
      bad_packets <= '0;
      read_drops  <= '0;
    end else begin
      if (write_crc_errors) begin
        crc_errors <= '0;
      end else if (crc_error && crc_errors != 16'hFFFF) begin
        crc_errors <= crc_errors + 16'd1;
      end
      if (write_bad_packets) begin
        bad_packets <= '0;
      end else if (bad_packet && bad_packets != 16'hFFFF) begin
        bad_packets <= bad_packets + 16'd1;
      end
      if (write_read_drops) begin
        read_drops <= '0;
      end else if (read_dropped && read_drops != 16'hFFFF) begin
        read_drops <= read_drops + 16'd1;
      end
    end
  end

  // Start TIME at all ones so that it reads 0 after the first edge out of reset. In the
  // cycle after a port edge it then holds that edge's number, which is the timestamp.
  logic [31:0] time_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '1;
    end else begin
      time_count <= time_count + 32'd1;
    end
  end

  // timestamp hyperframe arrival and departure
  logic        hf_strobe_now;
  logic        hf_strobe_last;
  logic [31:0] hf_rx_time;
  logic [31:0] hf_tx_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hf_strobe_now  <= 1'b0;
      hf_strobe_last <= 1'b0;
      hf_rx_time     <= '0;
      hf_tx_time     <= '0;
    end else begin
      hf_strobe_now  <= ulk_hf_strobe;
      hf_strobe_last <= hf_strobe_now;
      if (hf_start) begin
        hf_rx_time <= time_count;
      end
      if (hf_strobe_now && !hf_strobe_last) begin
        hf_tx_time <= time_count;
      end
    end
  end

  // read multiplexer
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (cmd_addr)
      ADDR_ID:             read_data = {16'hCDF0, REVISION, 8'(TAPS)};
      ADDR_LINK_STATUS:    read_data = {16'd0, hf, 4'd0, lane, locked};
      ADDR_STICKY:         read_data = {25'd0, sticky};
      ADDR_CRC_ERRORS:     read_data = {16'd0, crc_errors};
      ADDR_BAD_PACKETS:    read_data = {16'd0, bad_packets};
      ADDR_READ_DROPS:     read_data = {16'd0, read_drops};
      ADDR_HF_RX_TIME:     read_data = hf_rx_time;
      ADDR_HF_TX_TIME:     read_data = hf_tx_time;
      ADDR_LOCAL_STATUS:   read_data = {13'd0, coef_loaded, local_cfg_valid, local_running, 6'd0, local_fill};
      ADDR_MAP_SWAP:       read_data = {31'd0, map_swap_req};
      ADDR_TIME:           read_data = time_count;
      ADDR_CARRIER_ENABLE: read_data = {24'd0, carrier_enable};
      ADDR_REF_CARRIER:    read_data = {29'd0, ref_carrier};
      ADDR_READ_OFFSET:    read_data = {16'd0, read_offset};
      ADDR_FRAME_CYCLES:   read_data = {11'd0, frame_cycles};
      ADDR_LOOP_GAIN:      read_data = {20'd0, loop_ki, 4'd0, loop_kp};
      default: begin
        if (cmd_addr[15:6] == 10'b0000_0001_00) begin
          read_data = {26'd0, map_shadow[cmd_addr[5:0]]};
        end else if (cmd_addr[15:6] == 10'b0000_0001_01) begin
          read_data = {26'd0, map_active[cmd_addr[5:0]]};
        end
      end
    endcase
  end

  // return FIFO
  rd_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (cmd_read),
    .push_data (read_data),
    .dropped   (read_dropped),
    .ready     (ulk_rd_ready),
    .valid     (ulk_rd_valid),
    .head      (ulk_rd_data)
  );

endmodule
