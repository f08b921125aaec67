// Line store macro model

module fakeram_256x128 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [127:0] wd_in,
    output reg [127:0] rd_out
);

    reg [127:0] memory [0:255];
    wire known = ^addr_in !== 1'bx;
    integer i;

    // Read the old word, write the new one, and lose the output while disabled
    // An unknown enable, write enable or write address spoils every word the write could reach, because
    // Verilog drops a write to an unknown address and would hide the unknown from the check.
    always @(posedge clk)
        if (ce_in === 1'b1) begin
            rd_out <= memory[addr_in];
            if (we_in === 1'b1 && known)
                memory[addr_in] <= wd_in;
            else if (we_in !== 1'b0 && known)
                memory[addr_in] <= {128{1'bx}};
            else if (we_in !== 1'b0)
                for (i = 0; i < 256; i = i + 1)
                    memory[i] <= {128{1'bx}};
        end else begin
            rd_out <= {128{1'bx}};
            if (ce_in !== 1'b0 && we_in !== 1'b0 && known)
                memory[addr_in] <= {128{1'bx}};
            else if (ce_in !== 1'b0 && we_in !== 1'b0)
                for (i = 0; i < 256; i = i + 1)
                    memory[i] <= {128{1'bx}};
        end

endmodule
