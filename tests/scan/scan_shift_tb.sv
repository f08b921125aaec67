// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    logic       clk = 1'b0;
    logic [7:0] scan_in = 8'd0;
    logic [7:0] scan_out;
    int         cycles = 0;
    int         seed = 1;
    logic [31:0] draw;

    // Hold the functional inputs idle and both resets inactive
    // The script defines BLOCK_TOP as the block's top module.
    `BLOCK_TOP dut (
        .core_clk      (clk),
        .reg_clk       (clk),
        .core_rst_n    (1'b1),
        .reg_rst_n     (1'b1),
        .in_valid      (1'b0),
        .in_ready      (),
        .in_data       (10'd0),
        .in_sof        (1'b0),
        .in_eol        (1'b0),
        .out_valid     (),
        .out_ready     (1'b0),
        .out_data      (),
        .out_sof       (),
        .out_eol       (),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (12'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (12'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run both clock ports at the 10 ns shift period
    always #5 clk = !clk;

    // Sample scan_out and present the next bit on every falling edge
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0)
            $fatal(1, "scan_shift_tb: +cycles=N is required");
        void'($value$plusargs("seed=%d", seed));
        draw = $urandom(seed);
        $display("scan_shift_tb: shifting %0d cycles", cycles);
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            draw = $urandom;
            $display("shift %0d out %02h in %02h", t, scan_out, draw[7:0]);
            scan_in = draw[7:0];
        end
        $display("scan_shift_tb: done");
        $finish;
    end

endmodule
