// Line control equivalence miter

`define LINE_CONTROL_STATE(copy) { \
    copy.oldest_store, copy.input_store, copy.filled_rows, copy.frame_pending, \
    copy.state, copy.output_frame_start, copy.drain_count, copy.line_odd, copy.row_top, \
    copy.rows_left, copy.column_count, copy.source_word, copy.source_slot, copy.new_word, \
    copy.last_column, copy.right_edge, copy.credits, \
    copy.s1_valid, copy.s1_read, copy.s1_word, copy.s1_slot, copy.s1_new_line, copy.s1_tags, \
    copy.s2_valid, copy.s2_slot, copy.s2_new_line, copy.s2_tags, \
    copy.s3_valid, copy.s3_select, copy.s3_new_line, copy.s3_tags, \
    copy.row_store[0], copy.row_store[1], copy.row_store[2], copy.row_store[3], \
    copy.row_store[4], copy.row_store[5], copy.row_store[6], \
    copy.column_valid, copy.column_emit, copy.column_line_odd, copy.column_sof, \
    copy.column_eol, copy.column_eof }

module line_control_miter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [10:0]  width,
    input  logic [11:0]  height,
    input  logic         write_valid,
    input  logic [119:0] write_data,
    input  logic [7:0]   write_address,
    input  logic         write_line_end,
    input  logic         write_frame_start,
    input  logic         pipeline_busy,
    input  logic         credit_return
);

    localparam int CANDIDATE_COLUMNS = 5;

    typedef struct packed {
        logic        write_ready;
        logic        column_valid;
        logic [69:0] column_pixels;
        logic        column_emit;
        logic        column_line_odd;
        logic        column_sof;
        logic        column_eol;
        logic        column_eof;
        logic        output_frame_start;
        logic        output_busy;
    } outputs_t;

    // Encoding of SEND_LINE in output_state_t
    localparam logic [2:0] SEND_LINE = 3'd4;

    outputs_t original_out;
    outputs_t mutant_out;

    // Two copies on the same inputs
    line_control_original #(
        .CANDIDATE_COLUMNS (CANDIDATE_COLUMNS)
    ) original (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .width              (width),
        .height             (height),
        .write_valid        (write_valid),
        .write_data         (write_data),
        .write_address      (write_address),
        .write_line_end     (write_line_end),
        .write_frame_start  (write_frame_start),
        .write_ready        (original_out.write_ready),
        .column_valid       (original_out.column_valid),
        .column_pixels      (original_out.column_pixels),
        .column_emit        (original_out.column_emit),
        .column_line_odd    (original_out.column_line_odd),
        .column_sof         (original_out.column_sof),
        .column_eol         (original_out.column_eol),
        .column_eof         (original_out.column_eof),
        .pipeline_busy      (pipeline_busy),
        .credit_return      (credit_return),
        .output_frame_start (original_out.output_frame_start),
        .output_busy        (original_out.output_busy)
    );

    line_control_mutant #(
        .CANDIDATE_COLUMNS (CANDIDATE_COLUMNS)
    ) mutant (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .width              (width),
        .height             (height),
        .write_valid        (write_valid),
        .write_data         (write_data),
        .write_address      (write_address),
        .write_line_end     (write_line_end),
        .write_frame_start  (write_frame_start),
        .write_ready        (mutant_out.write_ready),
        .column_valid       (mutant_out.column_valid),
        .column_pixels      (mutant_out.column_pixels),
        .column_emit        (mutant_out.column_emit),
        .column_line_odd    (mutant_out.column_line_odd),
        .column_sof         (mutant_out.column_sof),
        .column_eol         (mutant_out.column_eol),
        .column_eof         (mutant_out.column_eof),
        .pipeline_busy      (pipeline_busy),
        .credit_return      (credit_return),
        .output_frame_start (mutant_out.output_frame_start),
        .output_busy        (mutant_out.output_busy)
    );

    // Power-up cycle
    logic power_up = 1'b1;

    always_ff @(posedge clk)
        power_up <= 1'b0;

    // Start both copies from one power-up state, in reset
    always_comb begin
        if (power_up) begin
            assume (!rst_n);
            assume (`LINE_CONTROL_STATE(original) == `LINE_CONTROL_STATE(mutant));
            assume (original.read_mask == mutant.read_mask);
        end
    end

    // Tie the copies of each line store
    always_comb begin
        for (int s = 0; s < 8; s++)
            assume (original.store_pixel[s] == mutant.store_pixel[s]);
    end

    // Outputs
    always_comb begin
        write_ready: assert (original_out.write_ready == mutant_out.write_ready);
        column_valid: assert (original_out.column_valid == mutant_out.column_valid);
        column_pixels: assert (original_out.column_pixels == mutant_out.column_pixels);
        column_emit: assert (original_out.column_emit == mutant_out.column_emit);
        column_line_odd: assert (original_out.column_line_odd == mutant_out.column_line_odd);
        column_sof: assert (original_out.column_sof == mutant_out.column_sof);
        column_eol: assert (original_out.column_eol == mutant_out.column_eol);
        column_eof: assert (original_out.column_eof == mutant_out.column_eof);
        output_frame_start: assert (original_out.output_frame_start == mutant_out.output_frame_start);
        output_busy: assert (original_out.output_busy == mutant_out.output_busy);
    end

    // Line store inputs
    // The stores are cut out, so equal outputs also need equal store inputs in every cycle.
    always_comb begin
        store_inputs: assert ({original.store_write, original.store_read, original.s1_word,
                               original.s3_valid, original.s3_select}
                              == {mutant.store_write, mutant.store_read, mutant.s1_word,
                                  mutant.s3_valid, mutant.s3_select});
    end

    // Read set loaded
    // In the reset cycle after power-up the mutant can load the read set while the original keeps
    // its power-up value. Both load the same value at the first column 0, before any read uses it.
    logic read_set_loaded = 1'b0;

    always_ff @(posedge clk) begin
        if (power_up)
            read_set_loaded <= 1'b0;
        else if (original.issue && original.column_count == 11'd0)
            read_set_loaded <= 1'b1;
    end

    // Strengthening invariants
    // After reset, a column count other than 0 only occurs inside a line, where the read set
    // already holds the window mask. This is what makes the mutant's extra loads harmless.
    always_comb begin
        equal_state: assert (`LINE_CONTROL_STATE(original) == `LINE_CONTROL_STATE(mutant));
        if (read_set_loaded)
            equal_read_set: assert (original.read_mask == mutant.read_mask);
        if (!power_up && original.s1_valid)
            read_set_used: assert (read_set_loaded);
        if (!power_up && original.column_count != 11'd0) begin
            line_loaded: assert (read_set_loaded);
            line_in_progress: assert (original.state == SEND_LINE);
            read_set_held: assert (original.read_mask == original.window_mask);
        end
    end

endmodule
