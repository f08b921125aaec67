include = ["signoff/nordend_sr_c7.limits.toml", "signoff/nordend_sr_c7.power_sources.toml"]
design = "design_c7.json"

# reg_clk is a divide-by-two of core_clk with aligned rising edges
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/nordend_sr_c7/1_synth.v"
odb = "build/nordend_sr_c7/6_final.odb"
gds = "build/nordend_sr_c7/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Port electrical
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Resets
[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["reg_rst_n"]
input_ns = [0.0, 0.941]

# Scan ports
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [4.0, 6.0]

# Functional ports during shift
[[timing.port]]
name = ["in_valid", "in_data*", "in_sof", "in_eol", "out_ready"]
modes = ["shift"]
input_ns = [0.0, 0.423]

[[timing.port]]
name = ["in_ready", "out_valid", "out_data*", "out_sof", "out_eol"]
modes = ["shift"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the layout flow, which also drives the test enable of the clock gates that synthesis infers; the RTL ties scan_out low"

# Structure
# Bit 0 of an AXI response is 0 for both OKAY and SLVERR, and these read-data bits
# are 0 in every register, the ID constant included.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "AXI4-Lite response bit 0 is always 0 for OKAY and SLVERR; no register has a 1 in these read-data bits"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the interface accepts and ignores prot and address bits 1 and 0, and no register holds bits above 11, so the upper write data and its strobes are never stored"

# Faults
# An added pipeline stage keeps every pixel right, so only the latency checks see it.
[[fault]]
patch = "tests/faults/extra_pipeline_stage.patch"
fails = "bench"

[[fault]]
name = "latency_script"
patch = "tests/faults/extra_pipeline_stage.patch"
command = "python3 scripts/latency.py --design design_c7.json --work build/nordend_sr_c7/latency_fault"
says = "FAIL measured 14"

# Hand-off views
[[rebuilt]]
committed = "handoff/nordend_sr_c7/nordend_sr_c7.lef"
built = "build/nordend_sr_c7/handoff/nordend_sr_c7.lef"

[[rebuilt]]
committed = "handoff/nordend_sr_c7/nordend_sr_c7_*.lib"
built = "build/nordend_sr_c7/handoff/nordend_sr_c7_*.lib"

[[rebuilt]]
committed = "handoff/nordend_sr_c7/nordend_sr_c7_pins.csv"
built = "build/nordend_sr_c7/handoff/nordend_sr_c7_pins.csv"
