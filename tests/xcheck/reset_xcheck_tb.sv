// Reset X-state testbench

`timescale 1ps/1ps

module reset_xcheck_tb;

    localparam int Window = 32;
    localparam int ReportLimit = 20;

    logic        core_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;

    logic        in_ready;
    logic        out_valid;
    logic [9:0]  out_data;
    logic        out_sof;
    logic        out_eol;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic [7:0]  scan_out;

    // Keep every input idle and known
    // The script defines BLOCK_TOP as the block's top module.
    `BLOCK_TOP dut (
        .core_clk      (core_clk),
        .reg_clk       (reg_clk),
        .core_rst_n    (core_rst_n),
        .reg_rst_n     (reg_rst_n),
        .in_valid      (1'b0),
        .in_ready      (in_ready),
        .in_data       (10'd0),
        .in_sof        (1'b0),
        .in_eol        (1'b0),
        .out_valid     (out_valid),
        .out_ready     (1'b1),
        .out_data      (out_data),
        .out_sof       (out_sof),
        .out_eol       (out_eol),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (12'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Run reg_clk at half rate with every other core_clk rising edge
    initial
        forever begin
            #470 core_clk = 1'b1;
            reg_clk = !reg_clk;
            #470 core_clk = 1'b0;
        end

    // Track the first and last edge that samples each reset low
    int core_edge = 0;
    int reg_edge = 0;
    int core_first = -1;
    int core_last = -1;
    int reg_first = -1;
    int reg_last = -1;
    logic core_held = 1'b0;
    logic reg_held = 1'b0;

    always @(posedge core_clk) begin
        core_edge++;
        if (core_rst_n !== 1'b1) begin
            if (!core_held)
                core_first = core_edge;
            core_last = core_edge;
        end
        core_held = core_rst_n !== 1'b1;
    end

    always @(posedge reg_clk) begin
        reg_edge++;
        if (reg_rst_n !== 1'b1) begin
            if (!reg_held)
                reg_first = reg_edge;
            reg_last = reg_edge;
        end
        reg_held = reg_rst_n !== 1'b1;
    end

    // Compare one output with its expected value, or only for X and Z when expected is x
    localparam int Outputs = 11;
    string Names [Outputs] = '{"in_ready", "out_valid", "out_sof", "out_eol", "s_axi_awready", "s_axi_wready",
                               "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp"};

    int checks = 0;
    int errors = 0;
    int failed [Outputs];
    int first_failed [Outputs];
    int last_failed [Outputs];
    string phase = "";

    task automatic expect_output(input int index, input logic [1:0] value, input logic [1:0] expected);
        checks++;
        if ($isunknown(value) || (!$isunknown(expected) && value !== expected)) begin
            errors++;
            if (failed[index] == 0)
                first_failed[index] = core_edge;
            last_failed[index] = core_edge;
            failed[index]++;
            if (errors <= ReportLimit && $isunknown(expected))
                $display("reset_xcheck_tb: X after core_clk edge %0d, reg_clk edge %0d (%s): %s is %b",
                         core_edge, reg_edge, phase, Names[index], value);
            else if (errors <= ReportLimit)
                $display("reset_xcheck_tb: %s after core_clk edge %0d, reg_clk edge %0d (%s): %s is %b, expected %b",
                         $isunknown(value) ? "X" : "wrong value", core_edge, reg_edge, phase, Names[index],
                         value, expected[0]);
        end
    endtask

    // Check every output between edges, once each domain has seen its reset
    always @(negedge core_clk) begin
        if (core_first >= 0) begin
            expect_output(0, in_ready, 2'b00);
            expect_output(1, out_valid, 2'b00);
            if (core_edge > core_last) begin
                expect_output(2, out_sof, 2'bxx);
                expect_output(3, out_eol, 2'bxx);
            end
        end
        if (reg_first >= 0) begin
            expect_output(4, s_axi_awready, reg_edge >= reg_last + 3);
            expect_output(5, s_axi_wready, reg_edge >= reg_last + 3);
            expect_output(6, s_axi_arready, reg_edge >= reg_last + 3);
            expect_output(7, s_axi_bvalid, 2'b00);
            expect_output(8, s_axi_rvalid, 2'b00);
            if (reg_edge > reg_last) begin
                expect_output(9, s_axi_bresp, 2'bxx);
                expect_output(10, s_axi_rresp, 2'bxx);
            end
        end
    end

    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // Step to the falling core_clk edge just before a reg_clk rising edge
    task automatic reg_boundary();
        do @(negedge core_clk); while (reg_clk !== 1'b0);
    endtask

    initial begin
        // Hold both resets from time zero, so every register starts unknown
        phase = "both resets";
        $display("reset_xcheck_tb: %s asserted for 4 reg_clk cycles", phase);
        repeat (4) @(posedge reg_clk);
        reg_boundary();
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        core_cycles(Window);
        $display("reset_xcheck_tb: %s, core_clk edges %0d to %0d low, reg_clk edges %0d to %0d low",
                 phase, core_first, core_last, reg_first, reg_last);

        // Pulse the core reset for one cycle
        phase = "core reset";
        core_rst_n = 1'b0;
        core_cycles(1);
        core_rst_n = 1'b1;
        core_cycles(Window);
        $display("reset_xcheck_tb: %s, core_clk edge %0d to %0d low", phase, core_first, core_last);

        // Pulse the register reset for one reg_clk cycle
        phase = "register reset";
        reg_boundary();
        reg_rst_n = 1'b0;
        core_cycles(2);
        reg_rst_n = 1'b1;
        core_cycles(Window);
        $display("reset_xcheck_tb: %s, reg_clk edge %0d to %0d low", phase, reg_first, reg_last);

        // Summarize the failures of each output
        for (int i = 0; i < Outputs; i++)
            if (failed[i] > 0)
                $display("reset_xcheck_tb: %s failed in %0d samples, after core_clk edges %0d to %0d",
                         Names[i], failed[i], first_failed[i], last_failed[i]);
        $display("reset_xcheck_tb: %0d output checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 0)
            $display("reset_xcheck_tb: PASS");
        else
            $display("reset_xcheck_tb: FAIL");
        $finish;
    end

endmodule
