// Polyphase upscaler and carry-save sum

module upscaler #(
    parameter int CANDIDATE_COLUMNS = 5
) (
    input  logic          clk,
    input  logic [69:0]   column_data,
    input  logic          column_odd,
    input  logic [3:0]    column_stage,
    input  logic [71:0]   coef,
    output logic [119:0]  upscaled_window,
    output logic [9:0]    upscaled
);

    localparam int DEPTH = CANDIDATE_COLUMNS - 1;
    localparam int WIDTH = 25;
    localparam int ROWS = 37;
    localparam int KEPT = 6;

    // Count carry-save rows per level
    function automatic int rows_after(int levels);
        int count = ROWS;
        for (int level = 0; level < levels; level++)
            count = count - count / 3;
        return count;
    endfunction

    function automatic int levels_to_keep();
        int levels = 0;
        while (rows_after(levels) > KEPT)
            levels++;
        return levels;
    endfunction

    localparam int LEVELS = levels_to_keep();

    // Keep the line parity for the row select
    logic odd_line;

    always_ff @(posedge clk)
        if (column_stage[1])
            odd_line <= column_odd;

    // Four-tap dot products
    // Units 0 and 1 filter the upper and lower rows of a column with set 0
    // and then set 1. Units 2 to 4 filter the vertical window one column
    // later with set 1 and then set 0, so that their sums land at fixed edges.
    logic signed [13:0] vertical_window [3][4];
    logic [WIDTH-1:0]   total [5];

    for (genvar unit = 0; unit < 5; unit++) begin : g_dot
        logic [35:0]      taps;
        logic [13:0]      operand [4];
        logic [WIDTH-1:0] tree [LEVELS+1][ROWS];
        logic [WIDTH-1:0] partial [KEPT];

        // Load the taps one cycle ahead
        // One copy per unit keeps the phase select off the product paths and
        // the fanout low. The keep attribute stops synthesis from merging the
        // identical copies.
        (* keep *)
        always_ff @(posedge clk)
            taps <= column_stage[0] ? coef[71:36] : coef[35:0];

        for (genvar k = 0; k < 4; k++) begin : g_operand
            if (unit < 2) begin : g_pixel
                assign operand[k] = {4'b0000, column_data[10*(1+unit+k) +: 10]};
            end else begin : g_vertical
                assign operand[k] = vertical_window[unit-2][k];
            end
        end

        // Partial product rows with inverted sign bits
        // The constant row collects the sign corrections of all 36 rows and
        // the rounding term 64.
        for (genvar k = 0; k < 4; k++) begin : g_tap
            for (genvar i = 0; i < 9; i++) begin : g_bit
                logic [13:0] chosen;
                logic [13:0] term;

                assign chosen = (operand[k] & {14{taps[9*k+i]}}) ^ 14'h2000;
                assign term = (i < 8) ? chosen : ~chosen;
                assign tree[0][9*k+i] = WIDTH'(term) << i;
            end
        end

        assign tree[0][36] = WIDTH'(25'h1008440);

        // Carry-save levels
        for (genvar level = 0; level < LEVELS; level++) begin : g_level
            localparam int COUNT = rows_after(level);
            localparam int GROUPS = COUNT / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : g_adder
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;

                assign a = tree[level][3*group];
                assign b = tree[level][3*group+1];
                assign c = tree[level][3*group+2];
                assign tree[level+1][2*group] = a ^ b ^ c;
                assign tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
            end

            for (genvar row = 3*GROUPS; row < COUNT; row++) begin : g_pass
                assign tree[level+1][row-GROUPS] = tree[level][row];
            end
        end

        always_ff @(posedge clk)
            for (int row = 0; row < KEPT; row++)
                partial[row] <= tree[LEVELS][row];

        // Sum the kept rows
        // The named block sorts after partial, so that synthesis keeps that name for the registers.
        if (1) begin : sum_tree
            logic [KEPT*WIDTH-1:0] rows;

            for (genvar row = 0; row < KEPT; row++) begin : g_row
                assign rows[WIDTH*row +: WIDTH] = partial[row];
            end

            carry_save_sum #(
                .ROWS  (KEPT),
                .WIDTH (WIDTH)
            ) u_total (
                .rows  (rows),
                .total (total[unit])
            );
        end
    end

    // Hold set 0 results, edge 2
    logic signed [13:0] vertical_hold [2];

    always_ff @(posedge clk)
        for (int half = 0; half < 2; half++)
            vertical_hold[half] <= total[half][20:7];

    // Vertical window of query rows, edge 3
    // Query row -1 takes the upper rows with the other line's set, row 1 the
    // lower rows with the other line's set, and row 0 its own set (upper rows
    // on even lines, lower rows on odd lines).
    always_ff @(posedge clk) begin
        if (column_stage[2]) begin
            for (int row = 0; row < 3; row++)
                for (int column = 0; column < 3; column++)
                    vertical_window[row][column] <= vertical_window[row][column+1];
            vertical_window[0][3] <= odd_line ? vertical_hold[0] : total[0][20:7];
            vertical_window[1][3] <= odd_line ? total[1][20:7] : vertical_hold[0];
            vertical_window[2][3] <= odd_line ? vertical_hold[1] : total[1][20:7];
        end
    end

    // Clamp the horizontal results
    logic [9:0] clamped [3];
    logic [9:0] clamped_odd [3];

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            if (total[2+row][24])
                clamped[row] = '0;
            else if (|total[2+row][23:17])
                clamped[row] = '1;
            else
                clamped[row] = total[2+row][16:7];
        end
    end

    always_ff @(posedge clk)
        clamped_odd <= clamped;

    // Upscaled window, edge 4
    // Entry i holds U(2x - 1 + i) while pixels 2x and 2x + 1 issue.
    logic [9:0] window [3][DEPTH];

    always_ff @(posedge clk) begin
        if (column_stage[3]) begin
            for (int row = 0; row < 3; row++) begin
                for (int column = 0; column < DEPTH - 2; column++)
                    window[row][column] <= window[row][column+2];
                window[row][DEPTH-2] <= clamped_odd[row];
                window[row][DEPTH-1] <= clamped[row];
            end
        end
    end

    for (genvar row = 0; row < 3; row++) begin : g_window_row
        for (genvar column = 0; column < 4; column++) begin : g_window_column
            assign upscaled_window[10*(4*row+column) +: 10] = window[row][column];
        end
    end

    // Issued pixel centre, edges 3 and 4
    always_ff @(posedge clk)
        upscaled <= column_stage[3] ? window[1][2] : window[1][1];

endmodule

module carry_save_sum #(
    parameter int ROWS = 3,
    parameter int WIDTH = 16
) (
    input  logic [ROWS*WIDTH-1:0] rows,
    output logic [WIDTH-1:0]      total
);

    // Count rows per level
    function automatic int rows_after(int levels);
        int count = ROWS;
        for (int level = 0; level < levels; level++)
            count = count - count / 3;
        return count;
    endfunction

    function automatic int levels_to_two();
        int levels = 0;
        while (rows_after(levels) > 2)
            levels++;
        return levels;
    endfunction

    localparam int LEVELS = levels_to_two();

    logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

    for (genvar row = 0; row < ROWS; row++) begin : g_input
        assign tree[0][row] = rows[WIDTH*row +: WIDTH];
    end

    // Reduce three rows to two per adder
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(level);
        localparam int GROUPS = COUNT / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = tree[level][3*group];
            assign b = tree[level][3*group+1];
            assign c = tree[level][3*group+2];
            assign tree[level+1][2*group] = a ^ b ^ c;
            assign tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar row = 3*GROUPS; row < COUNT; row++) begin : g_pass
            assign tree[level+1][row-GROUPS] = tree[level][row];
        end
    end

    // Add the last two rows
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;

    if (rows_after(LEVELS) == 2) begin : g_two
        assign first = tree[LEVELS][0];
        assign second = tree[LEVELS][1];
    end else begin : g_one
        assign first = tree[LEVELS][0];
        assign second = '0;
    end

    // Kogge-Stone carries
    // Each level is kept apart, because the mapper otherwise turns the prefix tree back into a ripple chain to save
    // area, and the chain then sets the clock.
    localparam int STAGES = $clog2(WIDTH);

    (* keep *) logic [WIDTH-1:0] carry_generate [STAGES+1];
    (* keep *) logic [WIDTH-1:0] carry_propagate [STAGES+1];

    assign carry_generate[0] = first & second;
    assign carry_propagate[0] = first ^ second;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
            if (bit_index >= 2**stage) begin : g_merge
                assign carry_generate[stage+1][bit_index] = carry_generate[stage][bit_index]
                    | (carry_propagate[stage][bit_index] & carry_generate[stage][bit_index-2**stage]);
                assign carry_propagate[stage+1][bit_index] = carry_propagate[stage][bit_index]
                    & carry_propagate[stage][bit_index-2**stage];
            end else begin : g_pass
                assign carry_generate[stage+1][bit_index] = carry_generate[stage][bit_index];
                assign carry_propagate[stage+1][bit_index] = carry_propagate[stage][bit_index];
            end
        end
    end

    assign total = carry_propagate[0] ^ {carry_generate[STAGES][WIDTH-2:0], 1'b0};

endmodule
