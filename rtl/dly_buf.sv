// Delay buffer

module dly_buf (
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic        loc_clk,
  input  logic        loc_rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [9:0]  wr_ptr,
  input  logic        wr_valid,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic [9:0]  wptr_loc,
  output logic        wvalid_loc
);

  // Gate the write stage, and open the gate during reset so that the
  // address register can take its synchronous reset
  logic write_clk;

  clk_gate u_write_gate (
    .clk     (lnk_clk),
    .en      (wr_en || !lnk_rst_n),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  // Register the write at the macro pins
  logic        ram_men;
  logic [8:0]  ram_addr;
  logic [31:0] ram_din;

  // Clock the enable without the gate, because a gated enable would keep
  // its last 1 and write the same word again
  always_ff @(posedge lnk_clk) begin
    if (!lnk_rst_n) begin
      ram_men <= 1'b0;
    end else begin
      ram_men <= wr_en;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!lnk_rst_n) begin
      ram_addr <= '0;
    end else begin
      ram_addr <= wr_addr;
    end
  end

  always_ff @(posedge write_clk) begin
    ram_din <= wr_data;
  end

  buf_ram u_mem (
    .a_clk  (lnk_clk),
    .a_men  (ram_men),
    .a_addr (ram_addr),
    .a_din  (ram_din),
    .b_clk  (loc_clk),
    .b_men  (rd_en),
    .b_addr (rd_addr),
    .b_dout (rd_data)
  );

  // Encode the write pointer in Gray code
  logic [9:0] ptr_gray;
  logic       valid_link;

  always_ff @(posedge lnk_clk) begin
    ptr_gray <= wr_ptr ^ (wr_ptr >> 1);
  end

  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
    if (!lnk_rst_n) begin
      valid_link <= 1'b0;
    end else begin
      valid_link <= wr_valid;
    end
  end

  // Cross to the local clock
  logic [9:0] ptr_gray_loc;
  logic       valid_loc;

  cdc_sync #(.WIDTH(10)) u_sync_ptr (
    .clk   (loc_clk),
    .rst_n (loc_rst_n),
    .d     (ptr_gray),
    .q     (ptr_gray_loc)
  );

  cdc_sync #(.WIDTH(1)) u_sync_valid (
    .clk   (loc_clk),
    .rst_n (loc_rst_n),
    .d     (valid_link),
    .q     (valid_loc)
  );

  // Convert back to binary
  logic [9:0] ptr_binary;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      ptr_binary[i] = ^(ptr_gray_loc >> i);
    end
  end

  always_ff @(posedge loc_clk or negedge loc_rst_n) begin
    if (!loc_rst_n) begin
      wptr_loc   <= '0;
      wvalid_loc <= 1'b0;
    end else begin
      wptr_loc   <= ptr_binary;
      wvalid_loc <= valid_loc;
    end
  end

endmodule
