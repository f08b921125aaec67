// Configuration copies and status

module config_shadow #(
    parameter logic [10:0] WIDTH_RESET = 11'd1936,
    parameter logic [11:0] HEIGHT_RESET = 12'd2160
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [10:0]  register_width,
    input  logic [11:0]  register_height,
    input  logic [71:0]  register_coef,
    input  logic [255:0] register_gain,
    input  logic         register_detail_off,
    input  logic         register_enable,
    input  logic         register_update,
    input  logic         clear_line_error,
    input  logic         clear_frame_error,

    input  logic         frame_start,
    input  logic         line_error_event,
    input  logic         frame_error_event,
    input  logic         input_busy,
    input  logic         output_frame_start,
    input  logic         output_busy,
    input  logic         frame_done,
    input  logic         buffer_busy,

    output logic [10:0]  input_width,
    output logic [11:0]  input_height,
    output logic [10:0]  pixel_width,
    output logic [11:0]  pixel_height,
    output logic [71:0]  pixel_coef,
    output logic [255:0] pixel_gain,
    output logic         pixel_detail_off,
    output logic         enable,

    output logic         update_ack,
    output logic         line_error,
    output logic         frame_error,
    output logic         busy,
    output logic [7:0]   frame_count
);

    assign enable = register_enable;

    // Commit decision
    // Only an UPDATE commit waits in the queue for its pixel load, and none starts while an earlier
    // commit or acknowledge is queued, so at most one held set is pending.
    logic       first_frame;
    logic       first_load;
    logic [1:0] queue_count;
    logic [1:0] queue_commit;
    logic [1:0] queue_acknowledge;
    logic       commit_pending;
    logic       commit;
    logic       update_commit;

    assign commit_pending = |queue_commit || |queue_acknowledge;
    assign update_commit = register_update && !commit_pending && !update_ack;
    assign commit = first_frame || update_commit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_frame <= 1'b1;
            first_load <= 1'b0;
        end else begin
            if (frame_start)
                first_frame <= 1'b0;
            first_load <= frame_start && first_frame;
        end
    end

    // Carry each decision to the frame's pixel load
    logic pop_commit;
    logic pop_acknowledge;

    assign pop_commit = output_frame_start && queue_commit[0];
    assign pop_acknowledge = output_frame_start && queue_acknowledge[0] && register_update;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else begin
            case ({frame_start, output_frame_start})
                2'b10: queue_count <= queue_count + 2'd1;
                2'b01: queue_count <= queue_count - 2'd1;
                default: queue_count <= queue_count;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_commit <= 2'b00;
            queue_acknowledge <= 2'b00;
        end else begin
            if (output_frame_start) begin
                queue_commit <= {1'b0, queue_commit[1]};
                queue_acknowledge <= {1'b0, queue_acknowledge[1]};
            end

            // Push behind the entries that stay.
            // The first frame after a core reset loads its pixel copy at once, since no earlier frame
            // is left to finish. It acknowledges only if UPDATE was already set at its start, so that
            // a set arriving later still commits at a following frame.
            if (frame_start) begin
                if (queue_count == 2'd0 || (queue_count == 2'd1 && output_frame_start)) begin
                    queue_commit[0] <= update_commit && !first_frame;
                    queue_acknowledge[0] <= commit && register_update;
                end else begin
                    queue_commit[1] <= update_commit && !first_frame;
                    queue_acknowledge[1] <= commit && register_update;
                end
            end

            // Drop the acknowledges of an UPDATE that a register reset has cleared, so that they
            // never clear a later set
            if (!register_update)
                queue_acknowledge <= 2'b00;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            update_ack <= 1'b0;
        else if (pop_acknowledge)
            update_ack <= 1'b1;
        else if (!register_update)
            update_ack <= 1'b0;
    end

    // Input copy and held set
    // Both take the committed values at the frame's start, because the register file may change or
    // be reset before the frame's pixel load. The geometry resets so that the input stage's first
    // framing flags after a reset come from a legal frame size.
    logic input_clock;

    clock_gate u_clock_gate_input (
        .clk         (clk),
        .enable      (!rst_n || (frame_start && commit)),
        .test_enable (scan_en),
        .gated_clk   (input_clock)
    );

    always_ff @(posedge input_clock) begin
        input_width <= rst_n ? register_width : WIDTH_RESET;
        input_height <= rst_n ? register_height : HEIGHT_RESET;
    end

    logic [71:0]  held_coef;
    logic [255:0] held_gain;
    logic         held_detail_off;

    always_ff @(posedge input_clock) begin
        held_coef <= register_coef;
        held_gain <= register_gain;
        held_detail_off <= register_detail_off;
    end

    // Pixel copy
    logic pixel_clock;

    clock_gate u_clock_gate_pixel (
        .clk         (clk),
        .enable      (pop_commit || first_load),
        .test_enable (scan_en),
        .gated_clk   (pixel_clock)
    );

    always_ff @(posedge pixel_clock) begin
        pixel_width <= input_width;
        pixel_height <= input_height;
        pixel_coef <= held_coef;
        pixel_gain <= held_gain;
        pixel_detail_off <= held_detail_off;
    end

    // Sticky error bits
    logic clear_line_seen;
    logic clear_frame_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_line_seen <= 1'b0;
            clear_frame_seen <= 1'b0;
            line_error <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            clear_line_seen <= clear_line_error;
            clear_frame_seen <= clear_frame_error;

            // Act on the first core cycle of a clear level only, and let an event in that cycle win
            line_error <= line_error_event || (line_error && !(clear_line_error && !clear_line_seen));
            frame_error <= frame_error_event || (frame_error && !(clear_frame_error && !clear_frame_seen));
        end
    end

    // Busy and frame counter
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            frame_count <= 8'd0;
        end else begin
            busy <= input_busy || output_busy || buffer_busy || queue_count != 2'd0;
            if (frame_done)
                frame_count <= frame_count + 8'd1;
        end
    end

    // Check the queue bounds
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(frame_start && !output_frame_start && queue_count == 2'd2))
                else $error("config_shadow: frame start with the commit queue full");
            assert (!(output_frame_start && queue_count == 2'd0))
                else $error("config_shadow: output frame start with the commit queue empty");
        end
    end

endmodule
