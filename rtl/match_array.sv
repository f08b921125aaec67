// Candidate row of the match

module match_array #(
    parameter int CANDIDATE_COLUMNS = 5
) (
    input  logic                              clk,
    input  logic [3:2]                        column_stage,
    input  logic [35:0]                       low_new,
    input  logic [119:0]                      upscaled_window,
    output logic [CANDIDATE_COLUMNS*16-1:0]   scores
);

    localparam int LOW_COLUMNS = CANDIDATE_COLUMNS + 2;

    // Each candidate row keeps its own copy of the low-pass window and the
    // query, so that no register drives more than one row of sad units.

    // Low-pass rows, edge 3
    logic [11:0] low_window [3][LOW_COLUMNS];

    always_ff @(posedge clk) begin
        if (column_stage[2]) begin
            for (int row = 0; row < 3; row++) begin
                for (int column = 0; column < LOW_COLUMNS - 1; column++)
                    low_window[row][column] <= low_window[row][column+1];
                low_window[row][LOW_COLUMNS-1] <= low_new[12*row +: 12];
            end
        end
    end

    // Query patch, edges 3 and 4
    logic [9:0] query [3][3];

    always_ff @(posedge clk) begin
        for (int row = 0; row < 3; row++)
            for (int column = 0; column < 3; column++)
                query[row][column] <= column_stage[3] ? upscaled_window[10*(4*row+column+1) +: 10]
                                                      : upscaled_window[10*(4*row+column) +: 10];
    end

    // Candidates, left first
    for (genvar candidate = 0; candidate < CANDIDATE_COLUMNS; candidate++) begin : g_candidate
        logic [89:0]  query_patch;
        logic [107:0] low_patch;

        for (genvar row = 0; row < 3; row++) begin : g_row
            for (genvar column = 0; column < 3; column++) begin : g_column
                assign query_patch[10*(3*row+column) +: 10] = query[row][column];
                assign low_patch[12*(3*row+column) +: 12] = low_window[row][candidate+column];
            end
        end

        // Release 1.1's score adders at five columns
        sad_unit #(
            .PREFIX_SUM (CANDIDATE_COLUMNS != 5)
        ) u_sad_unit (
            .clk   (clk),
            .query (query_patch),
            .low   (low_patch),
            .score (scores[16*candidate +: 16])
        );
    end

endmodule
