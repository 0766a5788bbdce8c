include = ["signoff/anchovy_arc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/anchovy_arc/base/1_2_yosys.v"
# the timing ECO's database and layout, on the base flow's routed block
odb = "build/flow/results/asap7/anchovy_arc/eco/6_final.odb"
gds = "build/flow/results/asap7/anchovy_arc/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros
[[macro]]
name = "fe_phy"
lef = "views/fe_phy.lef"
lib = { slow = "views/fe_phy_ss.lib", typical = "views/fe_phy_tt.lib", fast = "views/fe_phy_ff.lib" }
model = ["tb/fe_phy_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ports wired straight to the PHY
[[timing.analog_port]]
name = ["fe_ser_clk", "fe_ser_data", "fe_ser_frame", "fe_ser_settled"]
reason = "wired straight to the PHY's serial pins, which have no timing arcs to clk; the serial link is timed at the chip level"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# hand-off views, rebuilt by make views
[[rebuilt]]
committed = "views/anchovy_arc.lef"
built = "build/views/anchovy_arc.lef"

[[rebuilt]]
committed = "views/anchovy_arc_*.lib"
built = "build/views/anchovy_arc_*.lib"
