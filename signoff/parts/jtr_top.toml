[files]
synth = "build/jtr_top/synth/jtr_top.v"
def = "build/jtr_top/final.def"
gds = "build/jtr_top/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# PORTS LEFT CONSTANT OR UNREAD
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word-addressed, writable ones are at most 24 bits wide, and every write sets the whole register"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_axi_rst_sync.stage"]
modes = ["func"]
reason = "AXI reset into the slave's own synchronizer on aclk, asynchronous assertion"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.stage"]
modes = ["func"]
reason = "core reset into the east port's synchronizer, asynchronous assertion, released through jtr_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, synchronized on clk in assertion and release for the datapath flush"

[[crossing]]
scheme = "synchroniser"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "AXI reset, synchronized on clk for the register file and on aclk for the slave"
