// Sum of absolute differences

module sad_unit #(
    parameter bit PREFIX_SUM = 1'b0
) (
    input  logic         clk,
    input  logic [89:0]  query,
    input  logic [107:0] low,
    output logic [15:0]  score
);

    // Absolute differences, edge 4
    // The carry of scaled + ~reference is set when scaled > reference, and
    // the magnitude is then the sum plus one, else the inverted sum. Only the
    // inversion is done here, and the carries join the score as extra terms.
    logic [11:0] magnitude [9];
    logic [8:0]  carry;

    for (genvar p = 0; p < 9; p++) begin : g_difference
        logic [12:0] partial;

        assign partial = {1'b0, query[10*p +: 10], 2'b00} + {1'b0, ~low[12*p +: 12]};

        always_ff @(posedge clk) begin
            magnitude[p] <= partial[11:0] ^ {12{!partial[12]}};
            carry[p] <= partial[12];
        end
    end

    // Score, edge 5
    // Synthesis names a register after the alphabetically first wire that it drives, so this block's label sorts
    // after the registers' own names to keep them for the RTL-to-netlist comparison.
    if (PREFIX_SUM) begin : sum_tree
        logic [9*4-1:0]   carry_rows;
        logic [3:0]       carry_count;
        logic [10*16-1:0] rows;
        logic [15:0]      sum;

        for (genvar p = 0; p < 9; p++) begin : g_row
            assign carry_rows[4*p +: 4] = 4'(carry[p]);
            assign rows[16*p +: 16] = 16'(magnitude[p]);
        end

        // Count the carries apart, so that they join the tree as one row
        carry_save_sum #(
            .ROWS  (9),
            .WIDTH (4)
        ) u_carry_count (
            .rows  (carry_rows),
            .total (carry_count)
        );

        assign rows[16*9 +: 16] = 16'(carry_count);

        carry_save_sum #(
            .ROWS  (10),
            .WIDTH (16)
        ) u_score_sum (
            .rows  (rows),
            .total (sum)
        );

        always_ff @(posedge clk)
            score <= sum;
    end else begin : g_score
        always_ff @(posedge clk)
            score <= 16'(magnitude[0]) + 16'(magnitude[1]) + 16'(magnitude[2])
                   + 16'(magnitude[3]) + 16'(magnitude[4]) + 16'(magnitude[5])
                   + 16'(magnitude[6]) + 16'(magnitude[7]) + 16'(magnitude[8])
                   + 16'(carry[0]) + 16'(carry[1]) + 16'(carry[2]) + 16'(carry[3]) + 16'(carry[4])
                   + 16'(carry[5]) + 16'(carry[6]) + 16'(carry[7]) + 16'(carry[8]);
    end

endmodule
