// Nordend-SR, 21 candidate positions

module nordend_sr_c7 (
    input  logic        core_clk,
    input  logic        reg_clk,
    input  logic        core_rst_n,
    input  logic        reg_rst_n,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [9:0]  in_data,
    input  logic        in_sof,
    input  logic        in_eol,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [9:0]  out_data,
    output logic        out_sof,
    output logic        out_eol,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    nordend_sr #(
        .CANDIDATE_COLUMNS (7)
    ) u_sr (
        .*
    );

endmodule
