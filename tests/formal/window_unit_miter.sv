// Window unit equivalence miter

`define WINDOW_UNIT_STATE(copy) { \
    copy.stage, copy.emit_stage, copy.column_data, copy.column_odd, \
    copy.column_eol_tag, copy.column_eof_tag, copy.low_new, \
    copy.issue_sof, copy.issue_eol, copy.issue_eof, \
    copy.neighbour_max, copy.neighbour_min, copy.gain_index }

`define WINDOW_UNIT_ARRAYS_EQUAL \
    (original.vertical == mutant.vertical && original.centre == mutant.centre && \
     original.column_max == mutant.column_max && original.column_min == mutant.column_min && \
     original.residual_new == mutant.residual_new && \
     original.pair_max == mutant.pair_max && original.pair_min == mutant.pair_min && \
     original.residual_carry == mutant.residual_carry && \
     original.residual_column == mutant.residual_column)

module window_unit_miter (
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
        logic [69:0]                       column_data;
        logic                              column_odd;
        logic [3:0]                        column_stage;
        logic [3:0]                        emit_stage;
        logic                              issue_sof;
        logic                              issue_eol;
        logic                              issue_eof;
        logic [59:0]                       low_new;
        logic [3*CANDIDATE_COLUMNS*13-1:0] residual_window;
        logic [9:0]                        neighbour_max;
        logic [9:0]                        neighbour_min;
        logic [4:0]                        gain_index;
    } outputs_t;

    outputs_t original_out;
    outputs_t mutant_out;

    // Column stream
    // The window unit is driven by the real line control, so its inputs keep the column
    // spacing and tag timing of the design. Both blocks take their reset from one tree stage.
    logic        column_valid;
    logic [69:0] column_pixels;
    logic        column_emit;
    logic        column_line_odd;
    logic        column_sof;
    logic        column_eol;
    logic        column_eof;

    line_control #(
        .CANDIDATE_COLUMNS (CANDIDATE_COLUMNS)
    ) u_line_control (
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
        .write_ready        (),
        .column_valid       (column_valid),
        .column_pixels      (column_pixels),
        .column_emit        (column_emit),
        .column_line_odd    (column_line_odd),
        .column_sof         (column_sof),
        .column_eol         (column_eol),
        .column_eof         (column_eof),
        .pipeline_busy      (pipeline_busy),
        .credit_return      (credit_return),
        .output_frame_start (),
        .output_busy        ()
    );

    // Two copies on the same columns
    window_unit_original #(
        .CANDIDATE_COLUMNS (CANDIDATE_COLUMNS)
    ) original (
        .clk             (clk),
        .rst_n           (rst_n),
        .column_valid    (column_valid),
        .column_pixels   (column_pixels),
        .column_emit     (column_emit),
        .column_line_odd (column_line_odd),
        .column_sof      (column_sof),
        .column_eol      (column_eol),
        .column_eof      (column_eof),
        .column_data     (original_out.column_data),
        .column_odd      (original_out.column_odd),
        .column_stage    (original_out.column_stage),
        .emit_stage      (original_out.emit_stage),
        .issue_sof       (original_out.issue_sof),
        .issue_eol       (original_out.issue_eol),
        .issue_eof       (original_out.issue_eof),
        .low_new         (original_out.low_new),
        .residual_window (original_out.residual_window),
        .neighbour_max   (original_out.neighbour_max),
        .neighbour_min   (original_out.neighbour_min),
        .gain_index      (original_out.gain_index)
    );

    window_unit_mutant #(
        .CANDIDATE_COLUMNS (CANDIDATE_COLUMNS)
    ) mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .column_valid    (column_valid),
        .column_pixels   (column_pixels),
        .column_emit     (column_emit),
        .column_line_odd (column_line_odd),
        .column_sof      (column_sof),
        .column_eol      (column_eol),
        .column_eof      (column_eof),
        .column_data     (mutant_out.column_data),
        .column_odd      (mutant_out.column_odd),
        .column_stage    (mutant_out.column_stage),
        .emit_stage      (mutant_out.emit_stage),
        .issue_sof       (mutant_out.issue_sof),
        .issue_eol       (mutant_out.issue_eol),
        .issue_eof       (mutant_out.issue_eof),
        .low_new         (mutant_out.low_new),
        .residual_window (mutant_out.residual_window),
        .neighbour_max   (mutant_out.neighbour_max),
        .neighbour_min   (mutant_out.neighbour_min),
        .gain_index      (mutant_out.gain_index)
    );

    // Power-up cycle
    logic power_up = 1'b1;

    always_ff @(posedge clk)
        power_up <= 1'b0;

    // Start both copies from one power-up state, in reset
    always_comb begin
        if (power_up) begin
            assume (!rst_n);
            assume (`WINDOW_UNIT_STATE(original) == `WINDOW_UNIT_STATE(mutant));
            assume (`WINDOW_UNIT_ARRAYS_EQUAL);
            assume (original.column_sof_tag == mutant.column_sof_tag);
        end
    end

    // Outputs
    always_comb begin
        column_data: assert (original_out.column_data == mutant_out.column_data);
        column_odd: assert (original_out.column_odd == mutant_out.column_odd);
        column_stage: assert (original_out.column_stage == mutant_out.column_stage);
        emit_stage: assert (original_out.emit_stage == mutant_out.emit_stage);
        issue_sof: assert (original_out.issue_sof == mutant_out.issue_sof);
        issue_eol: assert (original_out.issue_eol == mutant_out.issue_eol);
        issue_eof: assert (original_out.issue_eof == mutant_out.issue_eof);
        low_new: assert (original_out.low_new == mutant_out.low_new);
        residual_window: assert (original_out.residual_window == mutant_out.residual_window);
        neighbour_max: assert (original_out.neighbour_max == mutant_out.neighbour_max);
        neighbour_min: assert (original_out.neighbour_min == mutant_out.neighbour_min);
        gain_index: assert (original_out.gain_index == mutant_out.gain_index);
    end

    // Strengthening invariants
    // Columns arrive at most every other cycle and their tags change only with a valid column,
    // so the tag a copy loads in the cycle after a column equals the one it holds.
    always_comb begin
        equal_state: assert (`WINDOW_UNIT_STATE(original) == `WINDOW_UNIT_STATE(mutant));
        equal_arrays: assert (`WINDOW_UNIT_ARRAYS_EQUAL);
        if (original.stage[0] || original.stage[1])
            equal_sof_tag: assert (original.column_sof_tag == mutant.column_sof_tag);
        if (!power_up) begin
            column_spacing: assert (!(u_line_control.s1_valid && u_line_control.s2_valid)
                                    && !(u_line_control.s2_valid && u_line_control.s3_valid)
                                    && !(u_line_control.s3_valid && column_valid)
                                    && !(column_valid && original.stage[0]));
            if (original.stage[0])
                sof_tag_held: assert (original.column_sof_tag == (column_emit && column_sof));
        end
    end

endmodule
