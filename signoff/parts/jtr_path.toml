[files]
synth = "build/jtr_path/synth/jtr_path.v"
def = "build/jtr_path/final.def"
gds = "build/jtr_path/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PARTITION BUDGET
# Every data port is registered next to its pin, and the top has the rest of the period. The inputs that
# come from registers of the top or of the other partitions (resets, exchange, phase update and
# configuration bus) leave 1 ns more inside.
[[timing.port]]
name = ["rst_n", "cfg_rst_n", "xi_*", "phase_*", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
