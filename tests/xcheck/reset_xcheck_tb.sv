// Reset X-state testbench

`timescale 1ps/1ps

module reset_xcheck_tb;

    localparam int Window = 32;
    localparam int ReportLimit = 20;
    localparam int AxiLimit = 64;
    localparam int InputLimit = 2000;
    localparam int OutputLimit = 3000;
    localparam int Drain = 300;

    localparam logic [11:0] RegCtrl = 12'h004;
    localparam logic [11:0] RegStatus = 12'h008;
    localparam logic [11:0] RegWidth = 12'h00C;
    localparam logic [11:0] RegHeight = 12'h010;
    localparam logic [1:0] Okay = 2'd0;

    logic        core_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;

    logic        in_valid = 1'b0;
    logic [9:0]  in_data = 10'd0;
    logic        in_sof = 1'b0;
    logic        in_eol = 1'b0;
    logic        out_ready = 1'b1;
    logic        s_axi_awvalid = 1'b0;
    logic [11:0] s_axi_awaddr = 12'd0;
    logic        s_axi_wvalid = 1'b0;
    logic [31:0] s_axi_wdata = 32'd0;
    logic [3:0]  s_axi_wstrb = 4'd0;
    logic        s_axi_arvalid = 1'b0;
    logic [11:0] s_axi_araddr = 12'd0;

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

    // Block under test, every input known from time zero
    // The script defines BLOCK_TOP as the block's top module.
    `BLOCK_TOP dut (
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
        .out_ready     (out_ready),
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
        .s_axi_wstrb   (s_axi_wstrb),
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
    localparam int Outputs = 12;
    localparam int DataIndex = 11;
    string Names [Outputs] = '{"in_ready", "out_valid", "out_sof", "out_eol", "s_axi_awready", "s_axi_wready",
                               "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp",
                               "out_data"};

    int checks = 0;
    int errors = 0;
    int failed [Outputs];
    int first_failed [Outputs];
    int last_failed [Outputs];
    string phase = "";
    logic traffic = 1'b0;

    function automatic string shown(input int index, input logic [1:0] value);
        string text;
        if (index == DataIndex)
            text = $sformatf("%b", out_data);
        else
            text = $sformatf("%b", value);
        return text;
    endfunction

    task automatic expect_output(input int index, input logic [1:0] value, input logic [1:0] expected);
        checks++;
        if ($isunknown(value) || (!$isunknown(expected) && value !== expected)) begin
            errors++;
            if (failed[index] == 0)
                first_failed[index] = core_edge;
            last_failed[index] = core_edge;
            failed[index]++;
            if (errors <= ReportLimit && $isunknown(expected))
                $display("reset_xcheck_tb: X after core_clk edge %0d, reg_clk edge %0d (%s): %s is %s",
                         core_edge, reg_edge, phase, Names[index], shown(index, value));
            else if (errors <= ReportLimit)
                $display("reset_xcheck_tb: %s after core_clk edge %0d, reg_clk edge %0d (%s): %s is %b, expected %b",
                         $isunknown(value) ? "X" : "wrong value", core_edge, reg_edge, phase, Names[index],
                         value, expected[0]);
        end
    endtask

    // Report a failure that is not an output sample
    // These are few and say why the frames stopped, so the limit on sample reports does not hide them.
    int reports = 0;

    task automatic report(input string message);
        errors++;
        reports++;
        if (reports <= ReportLimit)
            $display("reset_xcheck_tb: failure after core_clk edge %0d, reg_clk edge %0d (%s): %s", core_edge, reg_edge,
                     phase, message);
    endtask

    // Check every output between edges, once each domain has seen its reset
    // While frames run, the handshakes can take either value, so they are checked for X and Z only.
    always @(negedge core_clk) begin
        if (core_first >= 0) begin
            expect_output(0, in_ready, traffic ? 2'bxx : 2'b00);
            expect_output(1, out_valid, traffic ? 2'bxx : 2'b00);
            if (core_edge > core_last) begin
                expect_output(2, out_sof, 2'bxx);
                expect_output(3, out_eol, 2'bxx);
            end
            if (traffic && out_valid === 1'b1)
                expect_output(DataIndex, ^out_data, 2'bxx);
        end
        if (reg_first >= 0) begin
            expect_output(4, s_axi_awready, traffic ? 2'bxx : 2'(reg_edge >= reg_last + 3));
            expect_output(5, s_axi_wready, traffic ? 2'bxx : 2'(reg_edge >= reg_last + 3));
            expect_output(6, s_axi_arready, traffic ? 2'bxx : 2'(reg_edge >= reg_last + 3));
            expect_output(7, s_axi_bvalid, traffic ? 2'bxx : 2'b00);
            expect_output(8, s_axi_rvalid, traffic ? 2'bxx : 2'b00);
            if (reg_edge > reg_last) begin
                expect_output(9, s_axi_bresp, 2'bxx);
                expect_output(10, s_axi_rresp, 2'bxx);
            end
        end
    end

    // Expected and received output frames
    localparam int MaxFrames = 4;
    int frame_width [MaxFrames];
    int frame_height [MaxFrames];
    int frames_expected = 0;
    int pixels_expected = 0;
    int lines_expected = 0;
    int frames_seen = 0;
    int frames_done = 0;
    int pixels_seen = 0;
    int lines_seen = 0;
    int column = 0;
    int line = 0;
    logic in_frame = 1'b0;

    // Count the pixel taken at the next edge against the frame it belongs to
    task automatic take_pixel();
        int width;
        int height;
        pixels_seen++;
        if (out_eol === 1'b1)
            lines_seen++;
        if (out_sof === 1'b1) begin
            if (in_frame)
                report($sformatf("out_sof at column %0d of line %0d of output frame %0d", column, line, frames_seen));
            frames_seen++;
            column = 0;
            line = 0;
            in_frame = frames_seen <= frames_expected;
            if (!in_frame)
                report($sformatf("output frame %0d starts, but only %0d were sent", frames_seen, frames_expected));
        end
        if (!in_frame) begin
            if (out_sof !== 1'b1)
                report($sformatf("output pixel outside a frame (out_sof %b, out_eol %b)", out_sof, out_eol));
            return;
        end

        width = 2 * frame_width[frames_seen - 1];
        height = 2 * frame_height[frames_seen - 1];
        if (out_eol !== 1'(column == width - 1))
            report($sformatf("out_eol %b at column %0d of %0d, line %0d of output frame %0d",
                             out_eol, column, width, line, frames_seen));
        column++;
        if (column == width) begin
            column = 0;
            line++;
        end
        if (line == height) begin
            in_frame = 1'b0;
            frames_done++;
            $display("reset_xcheck_tb: %s, output frame %0d complete after core_clk edge %0d, %0d lines of %0d pixels",
                     phase, frames_seen, core_edge, height, width);
        end
    endtask

    // Flush the log every 100 cycles, so that the script can show progress while the simulation runs
    always @(negedge core_clk)
        if (core_edge % 100 == 0)
            $fflush();

    // Drive out_ready and take output pixels
    // Stall the second frame one cycle in five, so that the frames also run with out_ready low.
    always @(negedge core_clk) begin
        out_ready = !(frames_seen == 2 && in_frame && core_edge % 5 == 0);
        if (traffic && out_valid === 1'b1 && out_ready)
            take_pixel();
    end

    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // Step to the falling core_clk edge just before a reg_clk rising edge
    task automatic reg_boundary();
        do @(negedge core_clk); while (reg_clk !== 1'b0);
    endtask

    // Write one register with both channels together and check the response
    task automatic axi_write(input string name, input logic [11:0] address, input logic [31:0] data);
        int waited = 0;
        logic address_taken;
        logic data_taken;
        reg_boundary();
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_wvalid = 1'b1;
        while ((s_axi_awvalid || s_axi_wvalid) && waited < AxiLimit) begin
            address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
            data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
            reg_boundary();
            waited++;
            if (address_taken)
                s_axi_awvalid = 1'b0;
            if (data_taken)
                s_axi_wvalid = 1'b0;
        end
        while (s_axi_bvalid !== 1'b1 && waited < AxiLimit) begin
            reg_boundary();
            waited++;
        end
        if (s_axi_bvalid !== 1'b1) begin
            report($sformatf("write of %s not answered within %0d reg_clk cycles (awready %b, wready %b, bvalid %b)",
                             name, AxiLimit, s_axi_awready, s_axi_wready, s_axi_bvalid));
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            return;
        end
        if (s_axi_bresp !== Okay)
            report($sformatf("write of %s answered with bresp %b", name, s_axi_bresp));
        reg_boundary();
        $display("reset_xcheck_tb: %s, wrote %s = 0x%0h after core_clk edge %0d", phase, name, data, core_edge);
    endtask

    // Read one register and compare it with its expected value
    task automatic axi_read(input string name, input logic [11:0] address, input logic [31:0] expected);
        int waited = 0;
        logic address_taken;
        reg_boundary();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        while (s_axi_arvalid && waited < AxiLimit) begin
            address_taken = s_axi_arready === 1'b1;
            reg_boundary();
            waited++;
            if (address_taken)
                s_axi_arvalid = 1'b0;
        end
        while (s_axi_rvalid !== 1'b1 && waited < AxiLimit) begin
            reg_boundary();
            waited++;
        end
        if (s_axi_rvalid !== 1'b1) begin
            report($sformatf("read of %s not answered within %0d reg_clk cycles (arready %b, rvalid %b)",
                             name, AxiLimit, s_axi_arready, s_axi_rvalid));
            s_axi_arvalid = 1'b0;
            return;
        end
        if (s_axi_rresp !== Okay || s_axi_rdata !== expected)
            report($sformatf("read of %s returned 0x%h with rresp %b, expected 0x%h", name, s_axi_rdata, s_axi_rresp,
                             expected));
        else
            $display("reset_xcheck_tb: %s, read %s = 0x%0h after core_clk edge %0d", phase, name, s_axi_rdata,
                     core_edge);
        reg_boundary();
    endtask

    // Send one source frame, holding each pixel until in_ready takes it
    logic input_stalled = 1'b0;

    task automatic send_frame(input int width, input int height);
        int pixel = 0;
        int waited = 0;
        int frame = frames_expected;
        frame_width[frame] = width;
        frame_height[frame] = height;
        frames_expected++;
        pixels_expected += 4 * width * height;
        lines_expected += 2 * height;

        // Skip the frame once an earlier one stalled, because it would only wait out the same limit
        if (input_stalled) begin
            report($sformatf("source frame %0d not sent, because an earlier frame stalled", frame + 1));
            return;
        end

        while (pixel < width * height && waited < InputLimit) begin
            in_valid = 1'b1;
            in_sof = pixel == 0;
            in_eol = pixel % width == width - 1;
            in_data = 10'((pixel % width) * 37 + (pixel / width) * 101 + frame * 59);
            if (in_ready === 1'b1) begin
                pixel++;
                waited = 0;
            end else begin
                waited++;
            end
            core_cycles(1);
        end
        in_valid = 1'b0;
        in_sof = 1'b0;
        in_eol = 1'b0;

        input_stalled = pixel < width * height;
        if (input_stalled)
            report($sformatf("in_ready stayed low or unknown for %0d cycles after %0d of %0d pixels of source frame %0d",
                             InputLimit, pixel, width * height, frame + 1));
        else
            $display("reset_xcheck_tb: %s, source frame %0d of %0dx%0d sent by core_clk edge %0d",
                     phase, frame + 1, width, height, core_edge);
    endtask

    // Wait for every expected output pixel, then watch a drain period for any extra
    task automatic drain_output();
        int waited = 0;
        while (frames_done < frames_expected && waited < OutputLimit) begin
            core_cycles(1);
            waited++;
        end
        if (frames_done < frames_expected)
            report($sformatf("output incomplete %0d cycles after the last source pixel: %0d of %0d frames", OutputLimit,
                             frames_done, frames_expected));
        core_cycles(Drain);
        $display("reset_xcheck_tb: %s, drained for %0d cycles up to core_clk edge %0d", phase, Drain, core_edge);

        if (frames_seen != frames_expected || frames_done != frames_expected)
            report($sformatf("output frames: %0d started and %0d complete, expected %0d", frames_seen, frames_done,
                             frames_expected));
        if (pixels_seen != pixels_expected)
            report($sformatf("output pixels: %0d taken, expected %0d", pixels_seen, pixels_expected));
        if (lines_seen != lines_expected)
            report($sformatf("output lines: %0d ends with out_eol, expected %0d", lines_seen, lines_expected));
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

        // Program 16x8, enable the core and send two frames back to back
        // The input copy of the geometry has never been loaded here, so the first frame's commit must load it.
        phase = "frames";
        traffic = 1'b1;
        axi_write("WIDTH", RegWidth, 16);
        axi_write("HEIGHT", RegHeight, 8);
        axi_write("CTRL", RegCtrl, 32'h1);
        send_frame(16, 8);
        send_frame(16, 8);

        // Commit 24x10 through UPDATE for the third frame
        axi_write("WIDTH", RegWidth, 24);
        axi_write("HEIGHT", RegHeight, 10);
        axi_write("CTRL", RegCtrl, 32'h3);
        send_frame(24, 10);
        drain_output();

        // Confirm that UPDATE cleared, three frames counted and no framing error raised
        axi_read("CTRL", RegCtrl, 32'h1);
        axi_read("STATUS", RegStatus, 32'h0300);
        core_cycles(Window);
        $display("reset_xcheck_tb: %s, %0d of %0d output frames, %0d of %0d pixels, %0d of %0d lines", phase,
                 frames_done, frames_expected, pixels_seen, pixels_expected, lines_seen, lines_expected);

        // Summarize the failures of each output
        for (int i = 0; i < Outputs; i++)
            if (failed[i] > 0)
                $display("reset_xcheck_tb: %s failed in %0d samples, after core_clk edges %0d to %0d",
                         Names[i], failed[i], first_failed[i], last_failed[i]);
        $display("reset_xcheck_tb: %0d output checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 0 && frames_expected > 0 && frames_done == frames_expected)
            $display("reset_xcheck_tb: PASS");
        else
            $display("reset_xcheck_tb: FAIL");
        $finish;
    end

endmodule
