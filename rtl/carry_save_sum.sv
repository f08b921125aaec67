// Carry-save sum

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
