// Pixel latency testbench

`timescale 1ps/1ps

`ifndef LATENCY_DUT
`define LATENCY_DUT nordend_sr
`endif

// Completing columns seen inside the pixel pipeline
package latency_emits;
    int emit_edges [$];
    int columns = 0;
    logic measuring = 1'b0;
    int core_edge = 0;
endpackage

// The probe is bound into the pipeline, so it finds window_emit under any top.
module latency_probe #(
    parameter int COLUMNS = 0
) (
    input logic clk,
    input logic window_emit
);

    initial latency_emits::columns = COLUMNS;

    always @(negedge clk)
        if (latency_emits::measuring && window_emit)
            latency_emits::emit_edges.push_back(latency_emits::core_edge);

endmodule

bind pixel_pipeline latency_probe #(.COLUMNS(CANDIDATE_COLUMNS)) u_latency_probe (
    .clk         (clk),
    .window_emit (window_emit)
);

module latency_tb;

    import latency_emits::*;

    localparam int Width = 16;
    localparam int Height = 8;
    localparam int OutputPixels = 4 * Width * Height;
    localparam int Watchdog = 20000;

    logic        core_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;

    logic        in_valid = 1'b0;
    logic        in_ready;
    logic [9:0]  in_data = '0;
    logic        in_sof = 1'b0;
    logic        in_eol = 1'b0;
    logic        out_valid;
    logic [9:0]  out_data;
    logic        out_sof;
    logic        out_eol;

    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata = '0;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic [7:0]  scan_out;

    `LATENCY_DUT dut (
        .core_clk      (core_clk),
        .reg_clk       (reg_clk),
        .core_rst_n    (core_rst_n),
        .reg_rst_n     (reg_rst_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_sof        (in_sof),
        .in_eol        (in_eol),
        .out_valid     (out_valid),
        .out_ready     (1'b1),
        .out_data      (out_data),
        .out_sof       (out_sof),
        .out_eol       (out_eol),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (4'hF),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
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

    always @(posedge core_clk) begin
        core_edge++;
        if (core_edge > Watchdog)
            $fatal(1, "latency_tb: watchdog after %0d core_clk cycles", Watchdog);
    end

    // Pair every completing column with the odd pixel that it produces
    // Registers start random, so nothing is recorded until the reset has cleared the pipeline.
    int pixels = 0;
    int pairs = 0;

    always @(negedge core_clk) begin
        if (measuring && out_valid) begin
            if (out_sof && pixels != 0)
                $fatal(1, "latency_tb: out_sof on pixel %0d", pixels);
            if (pixels % 2 == 1) begin
                if (emit_edges.size() == 0)
                    $fatal(1, "latency_tb: odd pixel %0d left without a completing column", pixels);
                $display("pair %0d emit %0d valid %0d", pairs, emit_edges[0], core_edge);
                void'(emit_edges.pop_front());
                pairs++;
            end
            pixels++;
        end
    end

    // Step to the falling core_clk edge just before a reg_clk rising edge
    task automatic reg_boundary();
        do @(negedge core_clk); while (reg_clk !== 1'b0);
    endtask

    // Write one register, deciding each handshake just before the reg_clk edge that takes it
    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic address_done;
        logic data_done;
        reg_boundary();
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        while (!(address_done && data_done)) begin
            address_done |= s_axi_awvalid && s_axi_awready;
            data_done |= s_axi_wvalid && s_axi_wready;
            reg_boundary();
            s_axi_awvalid = s_axi_awvalid && !address_done;
            s_axi_wvalid = s_axi_wvalid && !data_done;
        end
        while (!s_axi_bvalid)
            reg_boundary();
        if (s_axi_bresp != 2'd0)
            $fatal(1, "latency_tb: write of %h to %h answered %0d", data, address, s_axi_bresp);
    endtask

    // Read one register
    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        reg_boundary();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        while (!s_axi_arready)
            reg_boundary();
        reg_boundary();
        s_axi_arvalid = 1'b0;
        while (!s_axi_rvalid)
            reg_boundary();
        if (s_axi_rresp != 2'd0)
            $fatal(1, "latency_tb: read of %h answered %0d", address, s_axi_rresp);
        data = s_axi_rdata;
    endtask

    logic [31:0] block_id;

    initial begin
        // Reset both domains
        repeat (4) @(posedge reg_clk);
        reg_boundary();
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        $display("latency_tb: resets released at %0d ps", $time);
        repeat (8) @(negedge core_clk);
        measuring = 1'b1;

        // Identify the block
        read_register(12'h000, block_id);
        $display("latency_tb: ID %08h, %0d candidate columns in the pipeline", block_id, columns);

        // Program a small frame and enable the core
        write_register(12'h00C, Width);
        write_register(12'h010, Height);
        write_register(12'h004, 32'h1);
        $display("latency_tb: programmed %0d x %0d source pixels", Width, Height);

        // Stream the frame as fast as it is accepted
        for (int y = 0; y < Height; y++)
            for (int x = 0; x < Width; x++) begin
                @(negedge core_clk);
                in_valid = 1'b1;
                in_data = 10'($urandom);
                in_sof = x == 0 && y == 0;
                in_eol = x == Width - 1;
                while (!in_ready)
                    @(negedge core_clk);
            end
        @(negedge core_clk);
        in_valid = 1'b0;
        $display("latency_tb: frame sent after %0d core_clk cycles", core_edge);

        wait (pixels == OutputPixels);
        repeat (40) @(negedge core_clk);
        $display("latency_tb: %0d pixels, %0d pairs, %0d columns left over", pixels, pairs, emit_edges.size());
        $finish;
    end

endmodule
