// Zero fill at word 31 against the delay buffers' words

module fill_check;

  cpri_dfr_tb tb ();

  logic [31:0] stored [8][512];
  bit          written [8][512];
  int          extra_writes = 0;
  int          changed = 0;
  logic [4:0]  last_word = '0;
  logic        last_locked = 1'b0;

  // Compare each write that a fill at word 31 makes with the word that it overwrites
  always @(negedge tb.dut.lnk_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (tb.dut.u_wr_dist.wr_en[b]) begin
        automatic int address = int'(tb.dut.u_wr_dist.wr_addr[b]);
        automatic logic [31:0] data = tb.dut.u_wr_dist.wr_data[b];
        if (last_locked && last_word == 5'd31) begin
          extra_writes++;
          if (!written[b][address] || stored[b][address] !== data) begin
            changed++;
            if (changed <= 8)
              $display("fill check: buffer %0d address %0d takes %h over %h at word 31", b, address, data,
                       stored[b][address]);
          end
        end
        stored[b][address] = data;
        written[b][address] = 1'b1;
      end
    end
    last_word = tb.dut.u_wr_dist.position_word;
    last_locked = tb.dut.u_wr_dist.position_locked;
  end

  // Report at the end of the run
  final begin
    $display("fill check: %0d writes at word 31, %0d changed a stored word", extra_writes, changed);
    if (changed > 0)
      $display("FILL CHECK FAIL");
    else
      $display("FILL CHECK PASS");
  end

endmodule
