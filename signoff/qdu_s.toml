# The sixteen-bank derivative: the same sources with the scoreboard in sixteen 64 x 64
# register files, at 800 MHz on its own outline
# Its description is design.json with the bank count's define at 16 and the 64 x 64
# register file among the macros, which make writes (make banks-design).
include = ["signoff/qdu_s.limits.toml", "signoff/qdu.common.toml"]
design = "build/designs/qdu_s.json"

[files]
synth = "build/qdu_s/synth/qdu.v"
def = "build/qdu_s/6_final.def"
gds = "build/qdu_s/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdu_shift.sdc"]

# Scoreboard banks, with the project's own behavioural model
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The bank bench, at sixteen banks with the design's define: the scattered workload of the
# design's bench on four more seeds, each of which must reach the limit of 2.7
[[extra_bench]]
top = "qdu_bank_tb"
files = ["tb/qdu_tb_pkg.sv", "tb/qdu_apb_master.sv", "tb/qdu_rasterizer.sv", "tb/qdu_shader_array.sv",
         "tb/qdu_reference_model.sv", "tb/qdu_clock_gate_check.sv", "tb/qdu_bank_tb.sv"]
plusargs = ["+seed=5", "+seed=6", "+seed=7", "+seed=8"]
