// Input port, framing and packing

module input_stage (
    input  logic         clk,
    input  logic         port_rst_n,
    input  logic         rst_n,
    input  logic         released,
    input  logic         in_valid,
    input  logic         in_sof,
    input  logic         in_eol,
    input  logic [9:0]   in_data,
    output logic         in_ready,
    input  logic [10:0]  width,
    input  logic [11:0]  height,
    input  logic         enable,
    output logic         frame_start,
    output logic         line_error,
    output logic         frame_error,
    output logic         input_busy,
    output logic         write_valid,
    output logic [119:0] write_data,
    output logic [7:0]   write_address,
    output logic         write_line_end,
    output logic         write_frame_start,
    input  logic         write_ready
);

    typedef enum logic [2:0] {
        IDLE,
        RECEIVE,
        FILL_LINE,
        FILL_FRAME,
        DROP,
        DROP_LAST
    } framing_state_t;

    // Skid buffer
    logic       head_valid;
    logic [9:0] head_data;
    logic       head_sof;
    logic       head_eol;
    logic       skid_valid;
    logic [9:0] skid_data;
    logic       skid_sof;
    logic       skid_eol;
    logic       accept;
    logic       take;

    // Framing
    framing_state_t state;
    framing_state_t state_next;
    logic [10:0]    column;
    logic [11:0]    row;
    logic [3:0]     slot;
    logic           advance;
    logic           place;
    logic           place_fill;
    logic           column_last;
    logic           row_last;
    logic           frame_error_next;
    logic           line_error_next;
    logic           start_next;

    assign accept = in_valid && in_ready;

    // Track the head and skid entries
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (take) begin
                head_valid <= skid_valid || accept;
                skid_valid <= 1'b0;
            end else if (accept) begin
                head_valid <= 1'b1;
                skid_valid <= head_valid;
            end
        end
    end

    // Load the head from the skid or the port
    always_ff @(posedge clk) begin
        if (take && skid_valid) begin
            head_data <= skid_data;
            head_sof <= skid_sof;
            head_eol <= skid_eol;
        end else if (accept && (take || !head_valid)) begin
            head_data <= in_data;
            head_sof <= in_sof;
            head_eol <= in_eol;
        end
    end

    always_ff @(posedge clk) begin
        if (accept && head_valid && !take) begin
            skid_data <= in_data;
            skid_sof <= in_sof;
            skid_eol <= in_eol;
        end
    end

    // Framing decisions
    assign advance = !(write_valid && !write_ready);

    always_comb begin
        state_next = state;
        take = 1'b0;
        place = 1'b0;
        place_fill = 1'b0;
        frame_error_next = 1'b0;
        line_error_next = 1'b0;
        start_next = 1'b0;

        if (advance) begin
            case (state)
                // Start on any pixel already taken at the port, since ENABLE only closes the port
                IDLE: begin
                    if (head_valid) begin
                        take = 1'b1;
                        if (head_sof) begin
                            place = 1'b1;
                            start_next = 1'b1;
                            state_next = RECEIVE;
                            if (head_eol) begin
                                line_error_next = 1'b1;
                                state_next = FILL_LINE;
                            end
                        end else begin
                            frame_error_next = 1'b1;
                        end
                    end
                end

                RECEIVE: begin
                    if (head_valid) begin
                        if (head_sof) begin
                            frame_error_next = 1'b1;
                            state_next = FILL_FRAME;
                        end else begin
                            take = 1'b1;
                            place = 1'b1;
                            if (column_last) begin
                                if (!head_eol) begin
                                    line_error_next = 1'b1;
                                    if (row_last)
                                        state_next = DROP_LAST;
                                    else
                                        state_next = DROP;
                                end else if (row_last) begin
                                    state_next = IDLE;
                                end
                            end else if (head_eol) begin
                                line_error_next = 1'b1;
                                state_next = FILL_LINE;
                            end
                        end
                    end
                end

                FILL_LINE: begin
                    place = 1'b1;
                    place_fill = 1'b1;
                    if (column_last && row_last)
                        state_next = IDLE;
                    else if (column_last)
                        state_next = RECEIVE;
                end

                FILL_FRAME: begin
                    place = 1'b1;
                    place_fill = 1'b1;
                    if (column_last && row_last)
                        state_next = IDLE;
                end

                // A pixel with in_sof while dropping is an early in_sof
                DROP, DROP_LAST: begin
                    if (head_valid) begin
                        if (head_sof) begin
                            frame_error_next = 1'b1;
                            if (state == DROP_LAST)
                                state_next = IDLE;
                            else
                                state_next = FILL_FRAME;
                        end else begin
                            take = 1'b1;
                            if (head_eol && state == DROP_LAST)
                                state_next = IDLE;
                            else if (head_eol)
                                state_next = RECEIVE;
                        end
                    end
                end

                default: begin
                    state_next = IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            frame_start <= 1'b0;
            line_error <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            state <= state_next;
            frame_start <= start_next;
            line_error <= line_error_next;
            frame_error <= frame_error_next;
        end
    end

    // Track the frame at the port
    // A frame is open at the port from its accepted in_sof to the in_eol of its last row, so that
    // ENABLE closes the port right after a frame's last pixel, even before the framing has caught up.
    // The row compare reads registers only, which keeps it off the paths from the port inputs.
    logic        port_frame;
    logic        port_frame_next;
    logic [11:0] port_row;
    logic        port_row_last;

    assign port_row_last = port_row == height - 12'd1;

    always_comb begin
        port_frame_next = port_frame;
        if (accept) begin
            if (in_sof)
                port_frame_next = 1'b1;
            else if (port_frame && in_eol && port_row_last)
                port_frame_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_frame <= 1'b0;
            port_row <= 12'd0;
        end else begin
            port_frame <= port_frame_next;
            if (accept && in_sof)
                port_row <= {11'd0, in_eol};
            else if (accept && port_frame && in_eol)
                port_row <= port_row + 12'd1;
        end
    end

    // Close the port during a frame fill, while no frame is open and ENABLE is 0, and when the skid fills
    always_ff @(posedge clk) begin
        if (!port_rst_n)
            in_ready <= 1'b0;
        else
            in_ready <= released && state_next != FILL_FRAME && (port_frame_next || enable) &&
                        !(head_valid && !take && (skid_valid || accept));
    end

    // Position in the frame
    logic [10:0] column_next;
    logic [11:0] row_next;

    always_comb begin
        column_next = column;
        row_next = row;
        if (place) begin
            if (column_last) begin
                column_next = 11'd0;
                row_next = row_last ? 12'd0 : row + 12'd1;
            end else begin
                column_next = column + 11'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            column <= 11'd0;
            row <= 12'd0;
            slot <= 4'd0;
            write_address <= 8'd0;
        end else begin
            column <= column_next;
            row <= row_next;
            if (place) begin
                if (column_last || slot == 4'd11)
                    slot <= 4'd0;
                else
                    slot <= slot + 4'd1;
                if (slot == 4'd0)
                    write_address <= column == 11'd0 ? 8'd0 : write_address + 8'd1;
            end
        end
    end

    // Compare one cycle ahead to keep the adders off the framing decision. The first flags of a
    // frame still see the old input copy, which is harmless because the copy resets to a legal size
    // and a frame has at least 16 columns and 8 rows.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            column_last <= 1'b0;
            row_last <= 1'b0;
        end else begin
            column_last <= column_next == width - 11'd1;
            row_last <= row_next == height - 12'd1;
        end
    end

    // Pack 12 pixels per word
    always_ff @(posedge clk) begin
        for (int i = 0; i < 12; i++) begin
            if (place && slot == 4'(i))
                write_data[10 * i +: 10] <= place_fill ? 10'd0 : head_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else if (place && (slot == 4'd11 || column_last))
            write_valid <= 1'b1;
        else if (write_ready)
            write_valid <= 1'b0;
    end

    // Tag the word when its last pixel is placed
    always_ff @(posedge clk) begin
        if (place && (slot == 4'd11 || column_last)) begin
            write_line_end <= column_last;
            write_frame_start <= row == 12'd0 && column < 11'd12;
        end
    end

    assign input_busy = state != IDLE || write_valid;

endmodule
