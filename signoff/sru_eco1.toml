# The [frozen] table holds the layout to the release's outline and pins. Its
# start is the DEF of sru's rebuilt release database at the same stage (final
# at sign-off, eco in CI), since sign-off cannot read the place and route
# tool's database.
include = ["signoff/sru.limits.toml", "signoff/sru_common.toml", "signoff/sru_eco1_frozen.toml"]
design = "designs/sru_eco1.json"
patience = 3

[vars]
stage = "final"
design = "sru_eco1"
build = "build/sru_eco1"

[files]
synth = "build/sru_eco1/synth.v"
def = "build/sru_eco1/$stage.def"
gds = "build/sru_eco1/final.gds"

# targets of the ECO beside those of sru (interface specification, Targets
# of sru_eco1): the workload's steady-state window at 5% synonym probes, and
# slack no more than 2 ps under release 1.4's +13.4 ps setup at SS and
# +5.1 ps hold at FF, in both modes
[[goal]]
figure = "bench_reverse_ops_per_cycle_syn5"
min = 2.6

[[goal]]
figure = "bench_lookups_per_cycle_syn5"
min = 3.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0114

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0031

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0114

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0031

[power]
mode = "func"
workload = "test=workload,seed=1"
# bump sources for the [power] table, written by flow/power_sources.tcl
# from floorplan.def: 50.0 um bump pitch a rail, 16.0 um pads on M9
sources.VDD = [
  ["M9", 34.250, 2.220],
  ["M9", 34.250, 6.220],
  ["M9", 34.250, 10.220],
  ["M9", 34.250, 14.220],
  ["M9", 34.250, 52.220],
  ["M9", 34.250, 56.220],
  ["M9", 34.250, 60.220],
  ["M9", 34.250, 64.220],
  ["M9", 34.250, 102.220],
  ["M9", 34.250, 106.220],
  ["M9", 34.250, 110.220],
  ["M9", 34.250, 114.220],
  ["M9", 34.250, 152.220],
  ["M9", 34.250, 156.220],
  ["M9", 34.250, 160.220],
  ["M9", 34.250, 164.220],
  ["M9", 34.250, 202.220],
  ["M9", 34.250, 206.220],
  ["M9", 34.250, 210.220],
  ["M9", 34.250, 214.220],
  ["M9", 34.250, 252.220],
  ["M9", 34.250, 256.220],
  ["M9", 34.250, 260.220],
  ["M9", 34.250, 264.220],
  ["M9", 34.250, 302.220],
  ["M9", 34.250, 306.220],
  ["M9", 34.250, 310.220],
  ["M9", 34.250, 314.220],
  ["M9", 84.250, 2.220],
  ["M9", 84.250, 6.220],
  ["M9", 84.250, 10.220],
  ["M9", 84.250, 14.220],
  ["M9", 84.250, 52.220],
  ["M9", 84.250, 56.220],
  ["M9", 84.250, 60.220],
  ["M9", 84.250, 64.220],
  ["M9", 84.250, 102.220],
  ["M9", 84.250, 106.220],
  ["M9", 84.250, 110.220],
  ["M9", 84.250, 114.220],
  ["M9", 84.250, 152.220],
  ["M9", 84.250, 156.220],
  ["M9", 84.250, 160.220],
  ["M9", 84.250, 164.220],
  ["M9", 84.250, 202.220],
  ["M9", 84.250, 206.220],
  ["M9", 84.250, 210.220],
  ["M9", 84.250, 214.220],
  ["M9", 84.250, 252.220],
  ["M9", 84.250, 256.220],
  ["M9", 84.250, 260.220],
  ["M9", 84.250, 264.220],
  ["M9", 84.250, 302.220],
  ["M9", 84.250, 306.220],
  ["M9", 84.250, 310.220],
  ["M9", 84.250, 314.220],
  ["M9", 134.250, 2.220],
  ["M9", 134.250, 6.220],
  ["M9", 134.250, 10.220],
  ["M9", 134.250, 14.220],
  ["M9", 134.250, 52.220],
  ["M9", 134.250, 56.220],
  ["M9", 134.250, 60.220],
  ["M9", 134.250, 64.220],
  ["M9", 134.250, 102.220],
  ["M9", 134.250, 106.220],
  ["M9", 134.250, 110.220],
  ["M9", 134.250, 114.220],
  ["M9", 134.250, 152.220],
  ["M9", 134.250, 156.220],
  ["M9", 134.250, 160.220],
  ["M9", 134.250, 164.220],
  ["M9", 134.250, 202.220],
  ["M9", 134.250, 206.220],
  ["M9", 134.250, 210.220],
  ["M9", 134.250, 214.220],
  ["M9", 134.250, 252.220],
  ["M9", 134.250, 256.220],
  ["M9", 134.250, 260.220],
  ["M9", 134.250, 264.220],
  ["M9", 134.250, 302.220],
  ["M9", 134.250, 306.220],
  ["M9", 134.250, 310.220],
  ["M9", 134.250, 314.220],
  ["M9", 184.250, 2.220],
  ["M9", 184.250, 6.220],
  ["M9", 184.250, 10.220],
  ["M9", 184.250, 14.220],
  ["M9", 184.250, 52.220],
  ["M9", 184.250, 56.220],
  ["M9", 184.250, 60.220],
  ["M9", 184.250, 64.220],
  ["M9", 184.250, 102.220],
  ["M9", 184.250, 106.220],
  ["M9", 184.250, 110.220],
  ["M9", 184.250, 114.220],
  ["M9", 184.250, 152.220],
  ["M9", 184.250, 156.220],
  ["M9", 184.250, 160.220],
  ["M9", 184.250, 164.220],
  ["M9", 184.250, 202.220],
  ["M9", 184.250, 206.220],
  ["M9", 184.250, 210.220],
  ["M9", 184.250, 214.220],
  ["M9", 184.250, 252.220],
  ["M9", 184.250, 256.220],
  ["M9", 184.250, 260.220],
  ["M9", 184.250, 264.220],
  ["M9", 184.250, 302.220],
  ["M9", 184.250, 306.220],
  ["M9", 184.250, 310.220],
  ["M9", 184.250, 314.220],
  ["M9", 234.250, 2.220],
  ["M9", 234.250, 6.220],
  ["M9", 234.250, 10.220],
  ["M9", 234.250, 14.220],
  ["M9", 234.250, 52.220],
  ["M9", 234.250, 56.220],
  ["M9", 234.250, 60.220],
  ["M9", 234.250, 64.220],
  ["M9", 234.250, 102.220],
  ["M9", 234.250, 106.220],
  ["M9", 234.250, 110.220],
  ["M9", 234.250, 114.220],
  ["M9", 234.250, 152.220],
  ["M9", 234.250, 156.220],
  ["M9", 234.250, 160.220],
  ["M9", 234.250, 164.220],
  ["M9", 234.250, 202.220],
  ["M9", 234.250, 206.220],
  ["M9", 234.250, 210.220],
  ["M9", 234.250, 214.220],
  ["M9", 234.250, 252.220],
  ["M9", 234.250, 256.220],
  ["M9", 234.250, 260.220],
  ["M9", 234.250, 264.220],
  ["M9", 234.250, 302.220],
  ["M9", 234.250, 306.220],
  ["M9", 234.250, 310.220],
  ["M9", 234.250, 314.220],
  ["M9", 284.250, 2.220],
  ["M9", 284.250, 6.220],
  ["M9", 284.250, 10.220],
  ["M9", 284.250, 14.220],
  ["M9", 284.250, 52.220],
  ["M9", 284.250, 56.220],
  ["M9", 284.250, 60.220],
  ["M9", 284.250, 64.220],
  ["M9", 284.250, 102.220],
  ["M9", 284.250, 106.220],
  ["M9", 284.250, 110.220],
  ["M9", 284.250, 114.220],
  ["M9", 284.250, 152.220],
  ["M9", 284.250, 156.220],
  ["M9", 284.250, 160.220],
  ["M9", 284.250, 164.220],
  ["M9", 284.250, 202.220],
  ["M9", 284.250, 206.220],
  ["M9", 284.250, 210.220],
  ["M9", 284.250, 214.220],
  ["M9", 284.250, 252.220],
  ["M9", 284.250, 256.220],
  ["M9", 284.250, 260.220],
  ["M9", 284.250, 264.220],
  ["M9", 284.250, 302.220],
  ["M9", 284.250, 306.220],
  ["M9", 284.250, 310.220],
  ["M9", 284.250, 314.220],
  ["M9", 334.250, 2.220],
  ["M9", 334.250, 6.220],
  ["M9", 334.250, 10.220],
  ["M9", 334.250, 14.220],
  ["M9", 334.250, 52.220],
  ["M9", 334.250, 56.220],
  ["M9", 334.250, 60.220],
  ["M9", 334.250, 64.220],
  ["M9", 334.250, 102.220],
  ["M9", 334.250, 106.220],
  ["M9", 334.250, 110.220],
  ["M9", 334.250, 114.220],
  ["M9", 334.250, 152.220],
  ["M9", 334.250, 156.220],
  ["M9", 334.250, 160.220],
  ["M9", 334.250, 164.220],
  ["M9", 334.250, 202.220],
  ["M9", 334.250, 206.220],
  ["M9", 334.250, 210.220],
  ["M9", 334.250, 214.220],
  ["M9", 334.250, 252.220],
  ["M9", 334.250, 256.220],
  ["M9", 334.250, 260.220],
  ["M9", 334.250, 264.220],
  ["M9", 334.250, 302.220],
  ["M9", 334.250, 306.220],
  ["M9", 334.250, 310.220],
  ["M9", 334.250, 314.220],
]
sources.VSS = [
  ["M9", 53.000, 27.220],
  ["M9", 53.000, 31.220],
  ["M9", 53.000, 35.220],
  ["M9", 53.000, 39.220],
  ["M9", 53.000, 77.220],
  ["M9", 53.000, 81.220],
  ["M9", 53.000, 85.220],
  ["M9", 53.000, 89.220],
  ["M9", 53.000, 127.220],
  ["M9", 53.000, 131.220],
  ["M9", 53.000, 135.220],
  ["M9", 53.000, 139.220],
  ["M9", 53.000, 177.220],
  ["M9", 53.000, 181.220],
  ["M9", 53.000, 185.220],
  ["M9", 53.000, 189.220],
  ["M9", 53.000, 227.220],
  ["M9", 53.000, 231.220],
  ["M9", 53.000, 235.220],
  ["M9", 53.000, 239.220],
  ["M9", 53.000, 277.220],
  ["M9", 53.000, 281.220],
  ["M9", 53.000, 285.220],
  ["M9", 53.000, 289.220],
  ["M9", 103.000, 27.220],
  ["M9", 103.000, 31.220],
  ["M9", 103.000, 35.220],
  ["M9", 103.000, 39.220],
  ["M9", 103.000, 77.220],
  ["M9", 103.000, 81.220],
  ["M9", 103.000, 85.220],
  ["M9", 103.000, 89.220],
  ["M9", 103.000, 127.220],
  ["M9", 103.000, 131.220],
  ["M9", 103.000, 135.220],
  ["M9", 103.000, 139.220],
  ["M9", 103.000, 177.220],
  ["M9", 103.000, 181.220],
  ["M9", 103.000, 185.220],
  ["M9", 103.000, 189.220],
  ["M9", 103.000, 227.220],
  ["M9", 103.000, 231.220],
  ["M9", 103.000, 235.220],
  ["M9", 103.000, 239.220],
  ["M9", 103.000, 277.220],
  ["M9", 103.000, 281.220],
  ["M9", 103.000, 285.220],
  ["M9", 103.000, 289.220],
  ["M9", 153.000, 27.220],
  ["M9", 153.000, 31.220],
  ["M9", 153.000, 35.220],
  ["M9", 153.000, 39.220],
  ["M9", 153.000, 77.220],
  ["M9", 153.000, 81.220],
  ["M9", 153.000, 85.220],
  ["M9", 153.000, 89.220],
  ["M9", 153.000, 127.220],
  ["M9", 153.000, 131.220],
  ["M9", 153.000, 135.220],
  ["M9", 153.000, 139.220],
  ["M9", 153.000, 177.220],
  ["M9", 153.000, 181.220],
  ["M9", 153.000, 185.220],
  ["M9", 153.000, 189.220],
  ["M9", 153.000, 227.220],
  ["M9", 153.000, 231.220],
  ["M9", 153.000, 235.220],
  ["M9", 153.000, 239.220],
  ["M9", 153.000, 277.220],
  ["M9", 153.000, 281.220],
  ["M9", 153.000, 285.220],
  ["M9", 153.000, 289.220],
  ["M9", 203.000, 27.220],
  ["M9", 203.000, 31.220],
  ["M9", 203.000, 35.220],
  ["M9", 203.000, 39.220],
  ["M9", 203.000, 77.220],
  ["M9", 203.000, 81.220],
  ["M9", 203.000, 85.220],
  ["M9", 203.000, 89.220],
  ["M9", 203.000, 127.220],
  ["M9", 203.000, 131.220],
  ["M9", 203.000, 135.220],
  ["M9", 203.000, 139.220],
  ["M9", 203.000, 177.220],
  ["M9", 203.000, 181.220],
  ["M9", 203.000, 185.220],
  ["M9", 203.000, 189.220],
  ["M9", 203.000, 227.220],
  ["M9", 203.000, 231.220],
  ["M9", 203.000, 235.220],
  ["M9", 203.000, 239.220],
  ["M9", 203.000, 277.220],
  ["M9", 203.000, 281.220],
  ["M9", 203.000, 285.220],
  ["M9", 203.000, 289.220],
  ["M9", 253.000, 27.220],
  ["M9", 253.000, 31.220],
  ["M9", 253.000, 35.220],
  ["M9", 253.000, 39.220],
  ["M9", 253.000, 77.220],
  ["M9", 253.000, 81.220],
  ["M9", 253.000, 85.220],
  ["M9", 253.000, 89.220],
  ["M9", 253.000, 127.220],
  ["M9", 253.000, 131.220],
  ["M9", 253.000, 135.220],
  ["M9", 253.000, 139.220],
  ["M9", 253.000, 177.220],
  ["M9", 253.000, 181.220],
  ["M9", 253.000, 185.220],
  ["M9", 253.000, 189.220],
  ["M9", 253.000, 227.220],
  ["M9", 253.000, 231.220],
  ["M9", 253.000, 235.220],
  ["M9", 253.000, 239.220],
  ["M9", 253.000, 277.220],
  ["M9", 253.000, 281.220],
  ["M9", 253.000, 285.220],
  ["M9", 253.000, 289.220],
  ["M9", 303.000, 27.220],
  ["M9", 303.000, 31.220],
  ["M9", 303.000, 35.220],
  ["M9", 303.000, 39.220],
  ["M9", 303.000, 77.220],
  ["M9", 303.000, 81.220],
  ["M9", 303.000, 85.220],
  ["M9", 303.000, 89.220],
  ["M9", 303.000, 127.220],
  ["M9", 303.000, 131.220],
  ["M9", 303.000, 135.220],
  ["M9", 303.000, 139.220],
  ["M9", 303.000, 177.220],
  ["M9", 303.000, 181.220],
  ["M9", 303.000, 185.220],
  ["M9", 303.000, 189.220],
  ["M9", 303.000, 227.220],
  ["M9", 303.000, 231.220],
  ["M9", 303.000, 235.220],
  ["M9", 303.000, 239.220],
  ["M9", 303.000, 277.220],
  ["M9", 303.000, 281.220],
  ["M9", 303.000, 285.220],
  ["M9", 303.000, 289.220],
]
