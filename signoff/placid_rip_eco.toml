include = ["signoff/placid_rip_eco.limits.toml", "signoff/placid_rip_common.toml"]
design = "$eco/placid_rip_eco.json"
patience = 3

# Folders of a build in build/, which make replaces with its own by -D
[vars]
eco = "build/eco"
build = "build/placid_rip_eco"
start = "build/placid_rip/final.odb"
partition = "build/sort_network"

# synth is the changed RTL synthesized whole, which equivalence compares with the ECO netlist
[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# What the change must leave as the signed-off top has it: ports and pins, outline, the place of every start cell
# (SRAMs, pads and sort_network among them), the clock tree, the logic, and the supply grid on the top metals
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["TopMetal1", "TopMetal2"]
except = ["u_image_polarity.*", "spare_*", "u_line_reader.lb_wdata", "u_spi_regs.u_registers.read_data"]
reason = "the image polarity registers and their logic are built from the spare cells (spare_*), and from new cells named u_image_polarity/* where no spare is left, so the spare flip-flops take new logic; the line reader's write word registers (lb_wdata) take the inverted word, and eight of them take their scan data from the stitched polarity flip-flops, and the register file's read data registers of bits 3:0 take the POLARITY bits"
