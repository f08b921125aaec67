// Nordend-SR top-level testbench

// Block under test and its case folder
// The released block needs no define. A derivative names its top, its case folder and its
// CANDIDATE_COLUMNS, which sets the ID register and the line time that the bench expects.
`ifndef BENCH_DUT
`define BENCH_DUT nordend_sr
`endif
`ifndef BENCH_CASES
`define BENCH_CASES "tests/cases/"
`endif
`ifndef BENCH_COLUMNS
`define BENCH_COLUMNS 5
`endif

module nordend_sr_tb;

  localparam int InDepth = 1 << 17;
  localparam int OutDepth = 1 << 18;
  localparam int ScriptDepth = 4096;
  localparam int LineDepth = 8192;
  localparam int FrameDepth = 64;
  localparam int RacePoints = 64;
  localparam logic [15:0] EndWord = 16'hFFFF;
  localparam int ErrorPrintLimit = 12;

  // Figures of the block's column count
  localparam int Columns = `BENCH_COLUMNS;
  localparam int Reach = (Columns - 1) / 2 + 2;
  localparam int FullWidth = 1936;
  localparam int LineCycles = 2 * (FullWidth + 2 * Reach);
  localparam logic [31:0] BlockId = {16'h4E53, 8'h01, 8'(Columns)};

  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegWidth = 12'h00C;
  localparam logic [11:0] RegHeight = 12'h010;
  localparam logic [11:0] RegCoef = 12'h020;
  localparam logic [11:0] RegGain = 12'h100;
  localparam logic [1:0] Okay = 2'd0;
  localparam logic [1:0] SlvErr = 2'd2;

  localparam logic [7:0] OpEnd = 8'h00;
  localparam logic [7:0] OpWrite = 8'h01;
  localparam logic [7:0] OpRead = 8'h02;
  localparam logic [7:0] OpPoll = 8'h03;
  localparam logic [7:0] OpFeed = 8'h04;
  localparam logic [7:0] OpWaitIn = 8'h05;
  localparam logic [7:0] OpWaitOut = 8'h06;
  localparam logic [7:0] OpCoreReset = 8'h07;
  localparam logic [7:0] OpRegReset = 8'h08;
  localparam logic [7:0] OpIdle = 8'h09;
  localparam logic [7:0] OpNote = 8'h0A;
  localparam logic [7:0] OpCall = 8'h0B;
  localparam logic [7:0] OpRamp = 8'h0C;
  localparam logic [7:0] OpTaken = 8'h0D;
  localparam logic [7:0] OpStall = 8'h0E;
  localparam logic [7:0] OpWaitOutWithin = 8'h0F;
  localparam logic [7:0] OpBefore = 8'h10;
  localparam logic [7:0] OpClose = 8'h11;

  // Ports
  logic core_clk, reg_clk, core_rst_n, reg_rst_n;
  logic in_valid, in_ready, in_sof, in_eol;
  logic [9:0] in_data;
  logic out_valid, out_ready, out_sof, out_eol;
  logic [9:0] out_data;
  logic s_axi_awvalid, s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid, s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid, s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid, s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid, s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [7:0] scan_in, scan_out;

  `BENCH_DUT dut (
    .core_clk, .reg_clk, .core_rst_n, .reg_rst_n,
    .in_valid, .in_ready, .in_data, .in_sof, .in_eol,
    .out_valid, .out_ready, .out_data, .out_sof, .out_eol,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr, .s_axi_awprot,
    .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid, .s_axi_bready, .s_axi_bresp,
    .s_axi_arvalid, .s_axi_arready, .s_axi_araddr, .s_axi_arprot,
    .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp,
    .scan_en, .scan_in, .scan_out
  );

  // Run options
  string test_name = "";
  string case_name = "";
  int seed = 1;
  int align_parity = 0;
  real period_ns = 0.941176;
  int max_edges = 400000;
  bit stall_out = 1'b0;
  bit starve_in = 1'b0;
  int stall_at = -1;
  int stall_cycles = 0;
  int stall_end = 0;

  // Bench state
  int edge_count = 0;
  int reg_edge = 0;
  int errors = 0;
  int last_progress = 0;
  logic [31:0] rng = 32'h1234_5678;

  logic [15:0] in_words [InDepth];
  logic [15:0] out_words [OutDepth];
  logic [95:0] script [ScriptDepth];
  int in_count = 0;
  int out_total = 0;
  int script_count = 0;

  int in_index = 0;
  int in_limit = 0;
  bit in_paused = 1'b1;
  int hold_index = -1;
  int release_edge = 0;
  int hold_accept_edge = -1;
  int resume_index = -1;
  int resume_accept_edge = -1;

  int out_index = 0;
  int out_frames = 0;
  int pos_x = 0;
  int pos_y = 0;
  bit line_first = 1'b1;
  int line_start [LineDepth];
  int line_count = 0;
  bit out_pending = 1'b0;
  logic [11:0] out_pending_word = '0;
  int frame_lines = 0;
  int frame_width = 0;
  int line_length = 0;
  int closed_from = -1;
  int last_input_edge = 0;
  int copy_width = -1;
  int copy_height = -1;
  int reset_delay = 0;

  int ramp_kind [FrameDepth];
  int ramp_width [FrameDepth];
  int ramp_height [FrameDepth];
  int ramp_checked = 0;

  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  int core_reset_first = -100;
  int core_reset_last = -100;
  bit expect_in_ready = 1'b0;
  int reg_reset_first = -100;
  int reg_reset_last = -100;

  // AXI checker state
  bit aw_busy = 1'b0;
  bit w_busy = 1'b0;
  bit ar_busy = 1'b0;
  int aw_edge = 0;
  int w_edge = 0;
  int r_edge = 0;
  bit b_shown = 1'b0;
  bit r_shown = 1'b0;
  logic [1:0] b_seen_resp = '0;
  logic [31:0] r_seen_data = '0;
  logic [1:0] r_seen_resp = '0;
  int axi_responses = 0;
  logic [31:0] axi_rng = 32'h8765_4321;

  // UPDATE race results
  int update_offset [RacePoints];
  bit update_detail [RacePoints];
  logic [2:0] update_early [RacePoints];
  logic [2:0] update_after [RacePoints];
  int update_points = 0;

  function automatic logic [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // Separate generator for the AXI master, so that the pixel streams keep their patterns
  function automatic logic [31:0] next_axi_random();
    axi_rng ^= axi_rng << 13;
    axi_rng ^= axi_rng >> 17;
    axi_rng ^= axi_rng << 5;
    return axi_rng;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ErrorPrintLimit)
      $display("ERROR [edge %0d] %s", edge_count, message);
  endfunction

  function automatic void show_frame_size();
    if (out_frames > 0 && line_length == 0)
      $display("output frame %0d: %0d lines of %0d pixels", out_frames - 1, frame_lines, frame_width);
    else if (out_frames > 0)
      $display("output frame %0d: %0d lines of %0d pixels, then %0d pixels without out_eol",
               out_frames - 1, frame_lines, frame_width, line_length);
  endfunction

  task automatic finish_run();
    show_frame_size();
    $display("summary: %0d input words, %0d of %0d output words, %0d AXI responses, %0d errors",
             in_index, out_index, out_total, axi_responses, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Clocks
  // Both clocks rise in the same step so that neither domain samples the other's new values.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (edge_count > max_edges) begin
      errors++;
      $display("ERROR [edge %0d] watchdog: run limit of %0d cycles reached", edge_count, max_edges);
      finish_run();
    end
    if (edge_count - last_progress > 60000) begin
      errors++;
      $display("ERROR [edge %0d] watchdog: no transfer for 60000 cycles", edge_count);
      finish_run();
    end
  end

  // Step to the core_clk falling edge before the next reg_clk rising edge
  task automatic reg_tick();
    do @(negedge core_clk); while (reg_clk !== 1'b0);
  endtask

  task automatic core_tick(input int cycles = 1);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Input driver
  // The drivers wait an eighth of a period after the falling edge, so that they see what the
  // script changed at that edge in the same cycle.
  always @(negedge core_clk) begin
    logic [15:0] word;
    bit go;
    #(period_ns / 8.0);
    word = in_words[in_index];
    go = !in_paused && in_index < in_limit && word != EndWord;
    if (go && word[12]) go = in_ready && (((edge_count + 1) & 1) == align_parity);
    if (go && (word[13] || in_index == hold_index))
      go = in_index == hold_index && in_ready && edge_count + 1 >= release_edge;
    if (go && starve_in) go = next_random() % 100 < 70;
    in_valid = go;
    if (go) begin
      {in_sof, in_eol, in_data} = word[11:0];
    end else begin
      {in_sof, in_eol, in_data} = 12'(next_random());
    end
  end

  // AXI payload junk
  // Payloads carry random values whenever their valid is low, so that a capture outside the
  // handshake lands on the wrong register.
  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    s_axi_awprot = 3'(next_axi_random());
    s_axi_arprot = 3'(next_axi_random());
    if (!s_axi_awvalid) s_axi_awaddr = 12'(next_axi_random());
    if (!s_axi_wvalid) begin
      s_axi_wdata = next_axi_random();
      s_axi_wstrb = 4'(next_axi_random());
    end
    if (!s_axi_arvalid) s_axi_araddr = 12'(next_axi_random());
  end

  // Output ready
  always @(negedge core_clk) begin
    #(period_ns / 8.0);
    if (stall_at >= 0 && out_index >= stall_at) begin
      stall_at = -1;
      stall_end = edge_count + stall_cycles;
    end
    if (edge_count < stall_end) begin
      out_ready = 1'b0;
    end else if (!stall_out) begin
      out_ready = 1'b1;
    end else if (seed % 2 == 1) begin
      if (out_ready) out_ready = next_random() % 16 != 0;
      else out_ready = next_random() % 8 == 0;
    end else begin
      out_ready = next_random() % 100 < 45;
    end
  end

  // Pixel stream monitor
  // The ports are judged from the edge after the first reset edge, because before it they hold
  // whatever the flip-flops started with.
  always @(posedge core_clk) begin
    if (core_armed) begin
      watch_pixels();
    end else if (!core_rst_n) begin
      core_armed = 1'b1;
      core_reset_first = edge_count;
      core_reset_last = edge_count;
    end
  end

  task automatic watch_pixels();
    int visible;
    logic [11:0] word;
    visible = edge_count - 1;

    // Check the core reset window
    if (visible >= core_reset_first && visible <= core_reset_last + 2) begin
      if (in_ready || out_valid)
        fail($sformatf("in_ready %0b out_valid %0b during core reset (t0 %0d, t1 %0d)",
                       in_ready, out_valid, core_reset_first, core_reset_last));
    end
    if (visible == core_reset_last + 3) begin
      if (out_valid) fail("out_valid high right after core reset");
      if (expect_in_ready && !in_ready) fail("in_ready low after edge t1 + 3 of core reset");
    end
    if (!core_rst_n) begin
      if (core_reset_last != edge_count - 1) core_reset_first = edge_count;
      core_reset_last = edge_count;
    end

    // Hold a refused output pixel
    if (out_pending && core_reset_last != visible && core_reset_last != edge_count) begin
      if (!out_valid || {out_sof, out_eol, out_data} != out_pending_word)
        fail($sformatf("output pixel changed before it was taken (was %03h, now valid %0b %03h)",
                       out_pending_word, out_valid, {out_sof, out_eol, out_data}));
    end
    out_pending = out_valid && !out_ready;
    out_pending_word = {out_sof, out_eol, out_data};

    // Input transfer
    if (in_valid && in_ready) begin
      last_progress = edge_count;
      if (in_index == hold_index) hold_accept_edge = edge_count;
      if (in_index == resume_index) resume_accept_edge = edge_count;
      if (in_words[in_index][12] && ((edge_count & 1) != align_parity))
        fail($sformatf("aligned input word %0d taken at the wrong phase", in_index));
      if (closed_from >= 0 && in_index >= closed_from)
        fail($sformatf("input word %0d (in_sof %0b) taken with ENABLE 0, %0d cycles after the last word of the frame",
                       in_index, in_words[in_index][11], edge_count - last_input_edge));
      if (closed_from < 0 || in_index < closed_from) last_input_edge = edge_count;
      in_index++;
    end

    // Output transfer
    if (out_valid && out_ready) begin
      last_progress = edge_count;
      word = {out_sof, out_eol, out_data};
      if (out_sof) begin
        show_frame_size();
        frame_lines = 0;
        frame_width = 0;
        line_length = 0;
        pos_x = 0;
        pos_y = 0;
        out_frames++;
        $display("output frame %0d starts at cycle %0d", out_frames - 1, edge_count);
      end
      if (line_first && line_count < LineDepth) begin
        line_start[line_count] = edge_count;
        line_count++;
      end
      if (out_index >= out_total) begin
        fail($sformatf("unexpected output pixel %03h", word));
      end else if (out_words[out_index][11:0] !== word) begin
        fail($sformatf("output %0d (frame %0d, X %0d, Y %0d): got sof %0b eol %0b data %0d, expected sof %0b eol %0b data %0d",
                       out_index, out_frames - 1, pos_x, pos_y, word[11], word[10], word[9:0],
                       out_words[out_index][11], out_words[out_index][10], out_words[out_index][9:0]));
      end
      check_ramp(out_frames - 1, pos_x, pos_y, out_data);
      out_index++;
      line_length++;
      if (out_eol) begin
        if (frame_lines == 0) frame_width = line_length;
        frame_lines++;
        line_length = 0;
      end
      line_first = out_eol;
      if (out_eol) begin
        pos_x = 0;
        pos_y++;
      end else begin
        pos_x++;
      end
    end
  endtask

  // Compare a ramp frame with U = 4X - 2 away from the edges
  function automatic void check_ramp(input int frame, input int x_out, input int y_out,
                                     input logic [9:0] value);
    int position, size, source, phase;
    if (frame < 0 || frame >= FrameDepth || ramp_kind[frame] == 0) return;
    position = ramp_kind[frame] == 1 ? x_out : y_out;
    size = ramp_kind[frame] == 1 ? ramp_width[frame] : ramp_height[frame];
    source = position / 2;
    phase = position % 2;
    if (source < 2 - phase || source + 1 + phase > size - 1) return;
    ramp_checked++;
    if (value != 10'(4 * position - 2))
      fail($sformatf("ramp frame %0d at X %0d Y %0d: got %0d, expected 4 x %0d - 2 = %0d",
                     frame, x_out, y_out, value, position, 4 * position - 2));
  endfunction

  // AXI protocol checker
  always @(posedge reg_clk) begin
    reg_edge++;
    if (!reg_rst_n) reg_armed = 1'b1;
    if (reg_armed) watch_axi();
  end

  task automatic watch_axi();
    int visible;
    visible = reg_edge - 1;
    if (!reg_rst_n) begin
      if (reg_reset_last != reg_edge - 1) reg_reset_first = reg_edge;
      reg_reset_last = reg_edge;
    end

    if (visible >= reg_reset_first && visible <= reg_reset_last + 2) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI handshake output high during register reset");
    end else if (visible == reg_reset_last + 3) begin
      if (!s_axi_awready || !s_axi_wready || !s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("AXI handshakes after edge t1 + 3 of register reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end else if (visible > reg_reset_last + 3) begin
      check_axi_outputs();
    end

    if (!reg_rst_n) begin
      aw_busy = 1'b0;
      w_busy = 1'b0;
      ar_busy = 1'b0;
      b_shown = 1'b0;
      r_shown = 1'b0;
    end else if (visible > reg_reset_last + 2) begin
      track_axi_handshakes();
    end
  endtask

  // Ready and response timing of every transfer
  task automatic check_axi_outputs();
    bit b_due, r_due;
    if (s_axi_awready !== !aw_busy) fail($sformatf("awready %0b with a write %s", s_axi_awready, aw_busy ? "in flight" : "idle"));
    if (s_axi_wready !== !w_busy) fail($sformatf("wready %0b with a write %s", s_axi_wready, w_busy ? "in flight" : "idle"));
    if (s_axi_arready !== !ar_busy) fail($sformatf("arready %0b with a read %s", s_axi_arready, ar_busy ? "in flight" : "idle"));
    b_due = aw_busy && w_busy && reg_edge >= (aw_edge > w_edge ? aw_edge : w_edge) + 2;
    r_due = ar_busy && reg_edge >= r_edge + 2;
    if (s_axi_bvalid !== b_due) fail($sformatf("bvalid %0b, expected %0b", s_axi_bvalid, b_due));
    if (s_axi_rvalid !== r_due) fail($sformatf("rvalid %0b, expected %0b", s_axi_rvalid, r_due));
    if (s_axi_bvalid) begin
      if (s_axi_bresp != Okay && s_axi_bresp != SlvErr) fail($sformatf("bresp %0d", s_axi_bresp));
      if (b_shown && s_axi_bresp != b_seen_resp) fail("bresp changed while bvalid was high");
      b_shown = 1'b1;
      b_seen_resp = s_axi_bresp;
    end
    if (s_axi_rvalid) begin
      if (s_axi_rresp != Okay && s_axi_rresp != SlvErr) fail($sformatf("rresp %0d", s_axi_rresp));
      if (r_shown && (s_axi_rresp != r_seen_resp || s_axi_rdata != r_seen_data))
        fail("rdata or rresp changed while rvalid was high");
      r_shown = 1'b1;
      r_seen_resp = s_axi_rresp;
      r_seen_data = s_axi_rdata;
    end
  endtask

  task automatic track_axi_handshakes();
    if (s_axi_bvalid && s_axi_bready) begin
      aw_busy = 1'b0;
      w_busy = 1'b0;
      b_shown = 1'b0;
      axi_responses++;
      last_progress = edge_count;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      ar_busy = 1'b0;
      r_shown = 1'b0;
      axi_responses++;
      last_progress = edge_count;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      aw_busy = 1'b1;
      aw_edge = reg_edge;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_busy = 1'b1;
      w_edge = reg_edge;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_busy = 1'b1;
      r_edge = reg_edge;
    end
  endtask

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    bit aw_done, w_done;
    int order, gap;

    // present both channels together, or one of them up to three cycles after the other
    order = int'(next_axi_random() % 4);
    gap = 1 + int'(next_axi_random() % 3);
    reg_tick();
    s_axi_bready = 1'b1;
    if (order != 3) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != 2) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end

    aw_done = 1'b0;
    w_done = 1'b0;
    while (!(aw_done && w_done)) begin
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      reg_tick();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;

      // present the later channel once its gap has passed
      if (aw_done != w_done && !s_axi_awvalid && !s_axi_wvalid) begin
        gap--;
        if (gap == 0 && !aw_done) begin
          s_axi_awaddr = address;
          s_axi_awvalid = 1'b1;
        end
        if (gap == 0 && !w_done) begin
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
          s_axi_wvalid = 1'b1;
        end
      end
    end
    while (!s_axi_bvalid) reg_tick();
    response = s_axi_bresp;
    reg_tick();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    reg_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!s_axi_arready) reg_tick();
    reg_tick();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) reg_tick();
    data = s_axi_rdata;
    response = s_axi_rresp;
    reg_tick();
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write %03h <= %08h strobe %04b: response %0d, expected %0d",
                     address, data, strobe, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response || (data & mask) !== (expected & mask))
      fail($sformatf("read %03h: %08h response %0d, expected %08h (mask %08h) response %0d",
                     address, data, response, expected, mask, expected_response));
  endtask

  // Register contents after reset
  localparam logic [8:0] DefaultCoef [8] = '{9'h1FD, 9'h01D, 9'h06F, 9'h1F7, 9'h1F7, 9'h06F, 9'h01D, 9'h1FD};
  localparam int DefaultGain [32] = '{8, 24, 39, 53, 65, 76, 86, 94, 101, 106, 111, 114, 117, 120, 121, 123,
                                      124, 125, 126, 126, 126, 127, 127, 127, 127, 128, 128, 128, 128, 128, 128, 128};

  function automatic logic [31:0] reset_value(input int index);
    if (index < 8) return 32'(DefaultCoef[index]);
    return 32'(DefaultGain[index - 8]);
  endfunction

  task automatic check_register_defaults();
    read_expect(RegId, BlockId, '1, Okay);
    read_expect(RegCtrl, 32'h0, '1, Okay);
    read_expect(RegWidth, 32'd1936, '1, Okay);
    read_expect(RegHeight, 32'd2160, '1, Okay);
    for (int i = 0; i < 8; i++) read_expect(RegCoef + 12'(4 * i), reset_value(i), '1, Okay);
    for (int i = 0; i < 32; i++) read_expect(RegGain + 12'(4 * i), reset_value(8 + i), '1, Okay);
  endtask

  task automatic present_write(input bit address_channel, input bit data_channel,
                               input logic [11:0] address, input logic [31:0] data);
    if (address_channel) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (data_channel) begin
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end
  endtask

  // Channel order and same-edge read checks
  task automatic ordered_write(input int order, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] old_value);
    logic [31:0] new_value;
    logic [1:0] response;

    // present AW and W in the chosen order, AR with the later one
    reg_tick();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b1;
    if (!s_axi_awready || !s_axi_wready || !s_axi_arready) fail("AXI channels not ready while idle");
    present_write(order != 2, order != 1, address, data);
    if (order == 0) begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    if (order != 0) begin
      reg_tick();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if ((order == 1 && s_axi_awready) || (order == 2 && s_axi_wready))
        fail("write channel ready stayed high after acceptance");
      reg_tick();
      reg_tick();
      if (s_axi_bvalid) fail("write response with one channel missing");
      present_write(order == 2, order == 1, address, data);
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    reg_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (s_axi_bvalid || s_axi_rvalid) fail("response before the edge after acceptance");

    // expect both responses one edge later, the read with the old value
    reg_tick();
    if (!s_axi_bvalid || s_axi_bresp != Okay) fail("write response missing one edge after acceptance");
    if (!s_axi_rvalid || s_axi_rdata != old_value)
      fail($sformatf("read at the write's edge: rvalid %0b data %08h, expected the old %08h",
                     s_axi_rvalid, s_axi_rdata, old_value));

    // hold bvalid with bready low, then take it
    reg_tick();
    reg_tick();
    if (!s_axi_bvalid || s_axi_awready || s_axi_wready) fail("write response not held while bready is low");
    s_axi_bready = 1'b1;
    reg_tick();
    if (s_axi_bvalid || !s_axi_awready || !s_axi_wready) fail("write channels not free after the response");

    // read back the new value
    axi_read(address, new_value, response);
    if (new_value != data || response != Okay)
      fail($sformatf("ordered write %0d: read back %08h, expected %08h", order, new_value, data));
  endtask

  task automatic axi_checks();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h0FC,
                                   12'h180, 12'h1FC, 12'h200, 12'h80C, 12'h904, 12'hFFC};

    // check reset values
    $display("axi: reset values");
    check_register_defaults();
    read_expect(RegStatus, 32'h0, '1, Okay);

    // check channel orders and same-edge reads
    $display("axi: channel order");
    ordered_write(1, RegCoef, 32'h0000_01F5, 32'h1FD);
    ordered_write(2, RegCoef + 12'h4, 32'h0000_0033, 32'h01D);
    ordered_write(0, RegGain + 12'h8, 32'h0000_0042, 32'd39);
    ordered_write(0, RegWidth, 32'd960, 32'd1936);

    // hold rvalid with rready low while a write completes
    $display("axi: independent read and write");
    reg_tick();
    s_axi_rready = 1'b0;
    s_axi_araddr = RegWidth;
    s_axi_arvalid = 1'b1;
    reg_tick();
    s_axi_arvalid = 1'b0;
    write_expect(RegHeight, 32'd1080, 4'hF, Okay);
    if (!s_axi_rvalid || s_axi_rdata != 32'd960 || s_axi_arready) fail("read response not held while rready is low");
    s_axi_rready = 1'b1;
    reg_tick();
    if (s_axi_rvalid || !s_axi_arready) fail("read channel not free after the response");
    read_expect(RegHeight, 32'd1080, '1, Okay);

    // check address decoding
    $display("axi: address decoding");
    read_expect(12'h00D, 32'd960, '1, Okay);
    read_expect(12'h00E, 32'd960, '1, Okay);
    read_expect(12'h00F, 32'd960, '1, Okay);
    foreach (unmapped[i]) read_expect(unmapped[i], 32'h0, '1, SlvErr);
    foreach (unmapped[i]) write_expect(unmapped[i], 32'h0000_0005, 4'hF, SlvErr);
    write_expect(12'h013, 32'd1000, 4'hF, Okay);
    read_expect(RegHeight, 32'd1000, '1, Okay);
    read_expect(RegCtrl, 32'h0, '1, Okay);
    read_expect(RegWidth, 32'd960, '1, Okay);
    write_expect(RegId, 32'hFFFF_FFFF, 4'hF, Okay);
    read_expect(RegId, BlockId, '1, Okay);

    // check WIDTH and HEIGHT ranges
    $display("axi: geometry ranges");
    write_expect(RegWidth, 32'd257, 4'hF, SlvErr);
    write_expect(RegWidth, 32'd14, 4'hF, SlvErr);
    write_expect(RegWidth, 32'd1938, 4'hF, SlvErr);
    write_expect(RegWidth, 32'd2046, 4'hF, SlvErr);
    write_expect(RegWidth, 32'd0, 4'hF, SlvErr);
    read_expect(RegWidth, 32'd960, '1, Okay);
    write_expect(RegWidth, 32'd16, 4'hF, Okay);
    read_expect(RegWidth, 32'd16, '1, Okay);
    write_expect(RegWidth, 32'h0000_0F90, 4'hF, Okay);
    read_expect(RegWidth, 32'd1936, '1, Okay);
    write_expect(RegHeight, 32'd7, 4'hF, SlvErr);
    write_expect(RegHeight, 32'h0000_1000, 4'hF, SlvErr);
    write_expect(RegHeight, 32'd8, 4'hF, Okay);
    read_expect(RegHeight, 32'd8, '1, Okay);
    write_expect(RegHeight, 32'd4095, 4'hF, Okay);
    read_expect(RegHeight, 32'd4095, '1, Okay);

    // check byte strobes
    $display("axi: byte strobes");
    write_expect(RegWidth, 32'h0000_0020, 4'b0001, Okay);
    read_expect(RegWidth, 32'd1824, '1, Okay);
    write_expect(RegWidth, 32'h0000_0300, 4'b0010, Okay);
    read_expect(RegWidth, 32'd800, '1, Okay);
    write_expect(RegWidth, 32'h0000_0011, 4'b0001, SlvErr);
    write_expect(RegWidth, 32'h0000_0000, 4'b0010, Okay);
    read_expect(RegWidth, 32'd32, '1, Okay);
    write_expect(RegWidth, 32'h0000_0000, 4'b0010, Okay);
    write_expect(RegWidth, 32'h0000_0000, 4'b0001, SlvErr);
    write_expect(RegWidth, 32'hFFFF_FFFF, 4'b0000, Okay);
    write_expect(RegWidth, 32'hFFFF_0000, 4'b1100, Okay);
    read_expect(RegWidth, 32'd32, '1, Okay);
    write_expect(RegHeight, 32'h0000_0500, 4'b0010, Okay);
    read_expect(RegHeight, 32'h5FF, '1, Okay);
    write_expect(RegHeight, 32'h0000_0003, 4'b0001, Okay);
    read_expect(RegHeight, 32'h503, '1, Okay);
    write_expect(RegHeight, 32'h0000_0000, 4'b0010, SlvErr);
    read_expect(RegHeight, 32'h503, '1, Okay);
    write_expect(RegCoef + 12'h8, 32'hFFFF_FFFF, 4'hF, Okay);
    read_expect(RegCoef + 12'h8, 32'h1FF, '1, Okay);
    write_expect(RegCoef + 12'h8, 32'h0000_0000, 4'b0010, Okay);
    read_expect(RegCoef + 12'h8, 32'h0FF, '1, Okay);
    write_expect(RegCoef + 12'h8, 32'h0000_0100, 4'b1100, Okay);
    read_expect(RegCoef + 12'h8, 32'h0FF, '1, Okay);
    write_expect(RegCoef + 12'h8, 32'h0000_0100, 4'b0011, Okay);
    read_expect(RegCoef + 12'h8, 32'h100, '1, Okay);
    write_expect(RegGain + 12'h7C, 32'hFFFF_FF80, 4'hF, Okay);
    read_expect(RegGain + 12'h7C, 32'h80, '1, Okay);
    write_expect(RegGain + 12'h7C, 32'h0000_0012, 4'b1110, Okay);
    read_expect(RegGain + 12'h7C, 32'h80, '1, Okay);
    write_expect(RegGain + 12'h7C, 32'h0000_0012, 4'b0001, Okay);
    read_expect(RegGain + 12'h7C, 32'h12, '1, Okay);

    // check CTRL and STATUS fields
    $display("axi: control and status fields");
    write_expect(RegCtrl, 32'h0000_0005, 4'hF, Okay);
    read_expect(RegCtrl, 32'h5, '1, Okay);
    write_expect(RegCtrl, 32'hFFFF_FFF8, 4'hF, Okay);
    read_expect(RegCtrl, 32'h0, '1, Okay);
    write_expect(RegCtrl, 32'h0000_0005, 4'b1110, Okay);
    read_expect(RegCtrl, 32'h0, '1, Okay);
    write_expect(RegCtrl, 32'h0000_0004, 4'hF, Okay);
    read_expect(RegCtrl, 32'h4, '1, Okay);
    write_expect(RegCtrl, 32'h0000_0000, 4'hF, Okay);
    write_expect(RegStatus, 32'hFFFF_FFFF, 4'hF, Okay);
    read_expect(RegStatus, 32'h0, '1, Okay);

    $display("axi: restore reset values");
    restore_defaults();

    // check a read at the write's edge on every setting, since each has its own clock gate
    $display("axi: same-edge reads of every setting");
    ordered_write(0, RegWidth, 32'd1000, 32'd1936);
    ordered_write(1, RegHeight, 32'd100, 32'd2160);
    for (int i = 0; i < 8; i++)
      ordered_write(i % 3, RegCoef + 12'(4 * i), reset_value(i) ^ 32'h155, reset_value(i));
    for (int i = 0; i < 32; i++)
      ordered_write(i % 3, RegGain + 12'(4 * i), reset_value(8 + i) ^ 32'hA5, reset_value(8 + i));
    restore_defaults();
  endtask

  task automatic restore_defaults();
    write_expect(RegWidth, 32'd1936, 4'hF, Okay);
    write_expect(RegHeight, 32'd2160, 4'hF, Okay);
    for (int i = 0; i < 8; i++) write_expect(RegCoef + 12'(4 * i), reset_value(i), 4'hF, Okay);
    for (int i = 0; i < 32; i++) write_expect(RegGain + 12'(4 * i), reset_value(8 + i), 4'hF, Okay);
    check_register_defaults();
  endtask

  // Hold the next marked pixel until every earlier word is taken
  task automatic hold_next_marked(output int word);
    word = in_index;
    while (word < in_count && !in_words[word][13]) word++;
    if (word >= in_count) fail("clear race: no marked pixel left");
    hold_index = word;
    release_edge = 1 << 30;
    while (in_index < word) core_tick();
    core_tick(6);
  endtask

  function automatic int next_reg_edge_after(input int cycles);
    int target;
    target = edge_count + cycles;
    if (target % 2 == 0) target++;
    return target;
  endfunction

  // Clear of LINE_ERROR against a new error at swept offsets
  task automatic clear_race(input int points, input int probes);
    int offset [RacePoints];
    bit level [RacePoints];
    int lead [RacePoints];
    bit seen [RacePoints];
    int target_offset, accept_edge, clear_edge, sample_edge, word;
    logic [31:0] status;
    logic [1:0] response;
    int threshold, first_seen;

    for (int point = 0; point < points && point < RacePoints; point++) begin
      hold_next_marked(word);
      if (word >= in_count) return;

      // write the clear so that it takes effect at clear_edge
      target_offset = (point % 20) - 10;
      accept_edge = next_reg_edge_after(14);
      clear_edge = accept_edge + 2;
      release_edge = clear_edge + target_offset;
      while (edge_count < accept_edge - 1) core_tick();
      if (!s_axi_awready || !s_axi_wready) fail("clear race: write channels busy");
      s_axi_awaddr = RegStatus;
      s_axi_wdata = 32'h1;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      reg_tick();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      while (!s_axi_bvalid) reg_tick();
      if (s_axi_bresp != Okay) fail("clear race: STATUS write refused");
      while (in_index <= word) core_tick();
      hold_index = -1;
      core_tick(16);

      // read the error bit after both events
      axi_read(RegStatus, status, response);
      offset[point] = hold_accept_edge - clear_edge;
      level[point] = status[0];
      $display("clear race %0d: error pixel taken %0d cycles from the clear edge, LINE_ERROR %0b",
               point, offset[point], level[point]);
    end

    for (int probe = 0; probe < probes && probe < RacePoints; probe++) begin
      core_tick(16);
      write_expect(RegStatus, 32'h1, 4'hF, Okay);
      hold_next_marked(word);
      if (word >= in_count) return;

      // sample STATUS a chosen number of cycles after the error pixel
      accept_edge = next_reg_edge_after(14);
      sample_edge = accept_edge + 2;
      release_edge = sample_edge - probe;
      while (edge_count < accept_edge - 1) core_tick();
      if (!s_axi_arready) fail("clear race: read channel busy");
      s_axi_araddr = RegStatus;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      reg_tick();
      s_axi_arvalid = 1'b0;
      while (!s_axi_rvalid) reg_tick();
      seen[probe] = s_axi_rdata[0];
      reg_tick();
      while (in_index <= word) core_tick();
      hold_index = -1;
      lead[probe] = sample_edge - hold_accept_edge;
      $display("status probe %0d: read sampled %0d cycles after the error pixel, LINE_ERROR %0b",
               probe, lead[probe], seen[probe]);
    end

    // expect one step from cleared to set
    threshold = 1 << 30;
    for (int i = 0; i < points; i++)
      if (level[i] && offset[i] < threshold) threshold = offset[i];
    for (int i = 0; i < points; i++) begin
      if (level[i] != (offset[i] >= threshold))
        fail($sformatf("clear race: LINE_ERROR %0b at offset %0d is not monotonic", level[i], offset[i]));
      if (offset[i] <= -10 && level[i]) fail($sformatf("clear race: error %0d cycles before the clear survived", -offset[i]));
      if (offset[i] >= 4 && !level[i]) fail($sformatf("clear race: error %0d cycles after the clear was lost", offset[i]));
    end

    // expect the step where the error lands in the first cycle of the clear level
    // A read sees the bit one cycle after it is set, so first_seen is the set latency plus one.
    // The first cycle of the clear level closes at clear edge + 1, and an error set there must win.
    first_seen = 1 << 30;
    for (int i = 0; i < probes; i++)
      if (seen[i] && lead[i] < first_seen) first_seen = lead[i];
    for (int i = 0; i < probes; i++)
      if (seen[i] != (lead[i] >= first_seen))
        fail($sformatf("status probe: LINE_ERROR %0b at %0d cycles is not monotonic", seen[i], lead[i]));
    $display("clear race: an error pixel is visible to a read %0d cycles later, and survives a clear from %0d cycles after the clear edge",
             first_seen, threshold);
    if (first_seen > probes - 2) fail("status probe: error never seen within the probe range");
    else if (threshold != 2 - first_seen)
      fail($sformatf("clear race: errors survive from offset %0d, expected %0d for an error in the first cycle of the clear level",
                     threshold, 2 - first_seen));
  endtask

  // CTRL write placed a chosen number of cycles after a committing in_sof
  task automatic update_race(input int offset);
    logic [31:0] control;
    logic [2:0] written, early;
    logic [1:0] response;
    int word, accept_edge, effect_edge;

    // expect UPDATE armed for the held frame
    axi_read(RegCtrl, control, response);
    if (control[1:0] != 2'b11) fail($sformatf("UPDATE race: CTRL reads %0h before the frame", control[2:0]));
    hold_next_marked(word);
    if (word >= in_count) return;

    // flip DETAIL_OFF, set UPDATE and clear ENABLE in one write
    written = {!control[2], 2'b10};
    accept_edge = next_reg_edge_after(offset + 8);
    effect_edge = accept_edge + 2;
    release_edge = effect_edge - offset;
    while (edge_count < accept_edge - 1) core_tick();
    if (!s_axi_awready || !s_axi_wready || !s_axi_arready) fail("UPDATE race: AXI channels busy");
    s_axi_awaddr = RegCtrl;
    s_axi_wdata = 32'(written);
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    reg_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    // sample CTRL on the edge after the write takes effect
    s_axi_araddr = RegCtrl;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    reg_tick();
    s_axi_arvalid = 1'b0;
    if (!s_axi_bvalid || s_axi_bresp != Okay) fail("UPDATE race: CTRL write not answered in time");
    reg_tick();
    if (!s_axi_rvalid) fail("UPDATE race: CTRL read not answered in time");
    early = s_axi_rdata[2:0];
    while (in_index <= word) core_tick();
    hold_index = -1;
    if (hold_accept_edge != release_edge)
      fail($sformatf("UPDATE race: in_sof taken at edge %0d, expected %0d", hold_accept_edge, release_edge));

    // read the outcome once the frame has loaded its pixel copy
    core_tick(80);
    axi_read(RegCtrl, control, response);
    if (update_points < RacePoints) begin
      update_offset[update_points] = offset;
      update_detail[update_points] = !written[2];
      update_early[update_points] = early;
      update_after[update_points] = control[2:0];
      update_points++;
    end
    $display("UPDATE race: CTRL write %0d cycles after in_sof, DETAIL_OFF %0b to %0b, CTRL %03b at the next edge, %03b later",
             offset, !written[2], written[2], early, control[2:0]);
  endtask

  // Judge the UPDATE race sweep
  // A write that lands on the first reg_clk edge of the core's clear must lose UPDATE at that
  // edge. DETAIL_OFF keeps its value there, because UPDATE was still 1 when the write was decoded.
  task automatic update_race_summary();
    int threshold, met, kept;
    threshold = 1 << 30;
    met = 0;
    kept = 0;
    for (int i = 0; i < update_points; i++)
      if (update_after[i][1] && update_offset[i] < threshold) threshold = update_offset[i];
    for (int i = 0; i < update_points; i++) begin
      if (update_after[i][0] || update_early[i][0])
        fail($sformatf("UPDATE race: ENABLE still 1 after a write of 0 at offset %0d", update_offset[i]));
      if (update_after[i][1] != (update_offset[i] >= threshold))
        fail($sformatf("UPDATE race: outcome at offset %0d is not monotonic", update_offset[i]));
      if (update_after[i][1]) begin
        kept++;
        if (update_after[i][2] == update_detail[i] || update_early[i] != update_after[i])
          fail($sformatf("UPDATE race: set kept at offset %0d, CTRL %03b then %03b", update_offset[i],
                         update_early[i], update_after[i]));
      end else if (update_offset[i] >= threshold - 2) begin
        met++;
        if (update_early[i] != {update_detail[i], 2'b00} || update_after[i] != update_early[i])
          fail($sformatf("UPDATE race: write meeting the clear at offset %0d, CTRL %03b then %03b",
                         update_offset[i], update_early[i], update_after[i]));
      end else begin
        if (update_early[i] != {update_detail[i], 2'b10} || update_after[i] != {update_detail[i], 2'b00})
          fail($sformatf("UPDATE race: write before the clear at offset %0d, CTRL %03b then %03b",
                         update_offset[i], update_early[i], update_after[i]));
      end
    end

    // One write for each parity of the in_sof edge lands on the clear edge
    if (met != 2 || kept == 0)
      fail($sformatf("UPDATE race: sweep does not straddle the clear (%0d kept, %0d at the clear)", kept, met));
    else
      $display("UPDATE race: sets from %0d cycles after in_sof are kept, those at %0d and %0d meet the clear",
               threshold, threshold - 2, threshold - 1);
  endtask

  // Register reset sampled a chosen number of cycles after a held in_sof
  task automatic reset_after_sof(input int offset);
    int word, accept_edge, sample_edge;
    hold_next_marked(word);
    if (word >= in_count) return;

    // pick the in_sof edge so that a reg_clk edge falls at the offset
    // A control run adds reset_delay to move the reset past the frame's output line 0.
    accept_edge = edge_count + 8;
    if ((accept_edge + offset + reset_delay) % 2 == 0) accept_edge++;
    sample_edge = accept_edge + offset + reset_delay;
    release_edge = accept_edge;
    while (edge_count < sample_edge - 1) core_tick();
    reg_rst_n = 1'b0;
    core_tick();
    reg_rst_n = 1'b1;

    while (in_index <= word) core_tick();
    hold_index = -1;
    if (hold_accept_edge != accept_edge)
      fail($sformatf("reset after in_sof: in_sof taken at edge %0d, expected %0d", hold_accept_edge, accept_edge));
    $display("register reset sampled at edge %0d, %0d cycles after the in_sof of input word %0d, %0d output words taken",
             sample_edge, sample_edge - hold_accept_edge, word, out_index);
    repeat (6) reg_tick();
  endtask

  // Core reset in traffic
  task automatic core_reset(input int cycles, input int next_in, input int next_out);
    int first, last;

    // pause the input one cycle ahead
    in_paused = 1'b1;
    core_tick();
    core_rst_n = 1'b0;
    first = edge_count + 1;
    $display("core reset at cycle %0d for %0d cycles, %0d output words taken", first, cycles, out_index);
    core_tick(cycles);
    last = edge_count;
    if (out_index > next_out) fail("output ran past the frame cut by the core reset");

    // present in_sof and an AXI write and read in the first cycle after reset
    core_rst_n = 1'b1;
    in_index = next_in;
    if (in_limit <= next_in) in_limit = next_in + 1;
    out_index = next_out;
    line_first = 1'b1;
    resume_index = next_in;
    resume_accept_edge = -1;
    expect_in_ready = 1'b1;
    in_paused = 1'b0;
    if (reg_clk !== 1'b0) core_tick();
    s_axi_awaddr = RegStatus;
    s_axi_wdata = 32'h3;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = RegStatus;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (!s_axi_awready || !s_axi_wready || !s_axi_arready) fail("AXI not ready right after a core reset");
    reg_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    reg_tick();
    if (!s_axi_bvalid || s_axi_bresp != Okay) fail("no write response after a core reset");
    if (!s_axi_rvalid || (s_axi_rdata & 32'hFF03) != 0)
      fail($sformatf("STATUS after core reset reads %08h", s_axi_rdata));
    reg_tick();

    // expect the in_sof pixel taken at edge t1 + 4
    while (edge_count < last + 5) core_tick();
    expect_in_ready = 1'b0;
    if (resume_accept_edge != last + 4)
      fail($sformatf("in_sof after core reset taken at edge t1 + %0d, expected t1 + 4",
                     resume_accept_edge - last));
    resume_index = -1;
  endtask

  // Register reset in traffic
  task automatic register_reset(input int cycles, input int next_limit, input logic [31:0] control);
    int last;

    // leave a write and a read waiting for their responses
    reg_tick();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = RegGain;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = RegWidth;
    s_axi_arvalid = 1'b1;
    reg_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    reg_tick();
    if (!s_axi_bvalid || !s_axi_rvalid) fail("responses missing before the register reset");

    // reset the register domain
    reg_rst_n = 1'b0;
    $display("register reset at cycle %0d for %0d reg_clk cycles", edge_count + 1, cycles);
    repeat (cycles) reg_tick();
    last = reg_edge;
    reg_rst_n = 1'b1;
    in_limit = next_limit;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // present a write and a read in the first cycle after reset
    s_axi_awaddr = RegCtrl;
    s_axi_wdata = control;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = RegWidth;
    s_axi_arvalid = 1'b1;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready)) reg_tick();
    if (reg_edge + 1 != last + 4)
      fail($sformatf("AXI transfers after register reset taken at edge t1 + %0d, expected t1 + 4",
                     reg_edge + 1 - last));
    reg_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    reg_tick();
    if (!s_axi_bvalid || s_axi_bresp != Okay) fail("no write response after the register reset");
    if (!s_axi_rvalid || s_axi_rdata != 32'd1936 || s_axi_rresp != Okay)
      fail($sformatf("WIDTH after register reset reads %08h", s_axi_rdata));
    reg_tick();
  endtask

  // Script interpreter
  task automatic run_script();
    logic [7:0] op;
    logic [15:0] address;
    logic [31:0] data, mask, value;
    logic [7:0] aux;
    logic [1:0] response;
    int polls, deadline, taken;

    for (int step = 0; step < script_count; step++) begin
      {op, address, data, mask, aux} = script[step];
      case (op)
        OpEnd: begin
          while (out_index < out_total) core_tick();
          core_tick(200);
          return;
        end
        OpWrite: write_expect(address[11:0], data, aux[7:4], aux[1:0]);
        OpRead: read_expect(address[11:0], data, mask, aux[1:0]);
        OpPoll: begin
          polls = 0;
          do begin
            axi_read(address[11:0], value, response);
            polls++;
          end while ((value & mask) != data && polls < 100000);
          if ((value & mask) != data) fail($sformatf("poll of %03h timed out", address));
        end
        OpFeed: in_limit = data;
        OpWaitIn: while (in_index < data) core_tick();
        OpWaitOut: while (out_index < data) core_tick();
        OpCoreReset: core_reset(address, data, mask);
        OpRegReset: register_reset(address, data, mask);
        OpIdle: core_tick(data);
        OpNote: $display("step %0d at cycle %0d: input %0d, output %0d", data, edge_count, in_index, out_index);
        OpCall: begin
          if (address == 1) axi_checks();
          else if (address == 2) clear_race(data, mask);
          else if (address == 3) update_race(data);
          else if (address == 4) update_race_summary();
          else if (address == 5) reset_after_sof(data);
          else fail($sformatf("unknown bench call %0d", address));
        end
        OpRamp: begin
          ramp_kind[data] = address;
          ramp_width[data] = mask[15:0];
          ramp_height[data] = mask[31:16];
        end
        OpStall: begin
          stall_at = data;
          stall_cycles = mask;
        end
        OpTaken: begin
          if (in_index != data)
            fail($sformatf("%0d input words taken, expected %0d", in_index, data));
        end
        OpWaitOutWithin: begin
          deadline = edge_count + int'(mask);
          while (out_index < data && edge_count < deadline) core_tick();
          if (out_index < data) begin
            fail($sformatf("%0d of %0d output words within %0d cycles, %0d output frames started",
                           out_index, data, mask, out_frames));
            finish_run();
          end
        end
        OpBefore: begin
          taken = address == 0 ? in_index : out_index;
          if (taken >= data)
            fail($sformatf("step %0d came too late: %0d %s words taken, expected fewer than %0d",
                           step, taken, address == 0 ? "input" : "output", data));
        end
        OpClose: closed_from = address == 1 ? int'(data) : -1;
        default: fail($sformatf("unknown script operation %02h", op));
      endcase
    end
    fail("script has no end");
  endtask

  // Load a case
  task automatic load_case();
    string path;
    foreach (in_words[i]) in_words[i] = EndWord;
    foreach (out_words[i]) out_words[i] = EndWord;
    foreach (script[i]) script[i] = '1;
    path = {`BENCH_CASES, case_name};
    $readmemh({path, "_in.hex"}, in_words);
    $readmemh({path, "_out.hex"}, out_words);
    $readmemh({path, "_script.hex"}, script);
    while (in_count < InDepth && in_words[in_count] != EndWord) in_count++;
    while (out_total < OutDepth && out_words[out_total] != EndWord) out_total++;
    while (script_count < ScriptDepth && script[script_count] != '1) script_count++;
    $display("case %s: %0d input words, %0d output words, %0d script steps",
             case_name, in_count, out_total, script_count);
    if (out_total == 0 || script_count == 0) fail("case files missing or empty");
  endtask

  // Steady-state line time of the workload
  task automatic report_line_cycles();
    int lines, span, shortest, longest;
    lines = line_count - 1;
    if (lines < 4) begin
      fail("too few output lines for the line time");
      return;
    end
    span = line_start[line_count - 1] - line_start[1];
    shortest = 1 << 30;
    longest = 0;
    for (int i = 2; i < line_count; i++) begin
      if (line_start[i] - line_start[i - 1] < shortest) shortest = line_start[i] - line_start[i - 1];
      if (line_start[i] - line_start[i - 1] > longest) longest = line_start[i] - line_start[i - 1];
    end
    $display("line time over %0d lines: mean %0.2f, shortest %0d, longest %0d cycles",
             lines - 1, real'(span) / (lines - 1), shortest, longest);
    $display("FIGURE line_cycles %0d", (span + lines - 2) / (lines - 1));

    // expect 2 x (W + 2r) cycles for every full-width line
    if (shortest != LineCycles || longest != LineCycles)
      fail($sformatf("line time %0d to %0d cycles, expected %0d at reach %0d", shortest, longest, LineCycles, Reach));
  endtask

  // Power-up value of the input copy
  // The bench of the sign-off command must not reach inside the block, so this is built only where
  // the runner of the defect tests names the instance. The write at time 0, before either reset,
  // models the value that the input copy powers up with.
`ifdef BENCH_INPUT_COPY
  initial begin
    if ($value$plusargs("copy_width=%d", copy_width)) `BENCH_INPUT_COPY.input_width = 11'(copy_width);
    if ($value$plusargs("copy_height=%d", copy_height)) `BENCH_INPUT_COPY.input_height = 12'(copy_height);
    if (copy_width >= 0 || copy_height >= 0)
      $display("input copy powers up at %0d x %0d", `BENCH_INPUT_COPY.input_width, `BENCH_INPUT_COPY.input_height);
  end
`endif

  // Main sequence
  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (ramp_kind[i]) ramp_kind[i] = 0;

    // select the run
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%d", align_parity));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    case_name = test_name;
    stall_out = test_name == "stalls";
    starve_in = test_name == "stalls";
    if (test_name == "workload") max_edges = 200000;
    $display("run %s seed %0d phase %0d, core_clk %0.6f ns", test_name, seed, align_parity, period_ns);
    $display("block of %0d candidate columns, ID %08h, cases in %s", Columns, BlockId, `BENCH_CASES);
    load_case();
`ifndef BENCH_INPUT_COPY
    if ($test$plusargs("copy_width") || $test$plusargs("copy_height"))
      fail("a power-up value of the input copy needs the bench built with BENCH_INPUT_COPY");
`endif

    // release both resets
    core_tick(8);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_tick(8);
    in_paused = 1'b0;

    run_script();

    if (in_index != in_count) fail($sformatf("%0d of %0d input words taken", in_index, in_count));
    if (out_index != out_total) fail($sformatf("%0d of %0d output words seen", out_index, out_total));
    if (ramp_checked > 0) $display("ramp pixels checked against 4X - 2: %0d", ramp_checked);
    if (test_name == "edges" && ramp_checked == 0) fail("no ramp pixel checked");
    if (test_name == "workload") report_line_cycles();
    finish_run();
  end

endmodule
