include = ["signoff/sru_rm8.limits.toml", "signoff/sru_common.toml"]
design = "designs/sru_rm8.json"
patience = 3

[vars]
stage = "final"
design = "sru_rm8"
build = "build/sru_rm8"

[files]
synth = "build/sru_rm8/synth.v"
def = "build/sru_rm8/$stage.def"
gds = "build/sru_rm8/final.gds"

[power]
mode = "func"
workload = "test=workload,seed=1"
# bump sources for the [power] table, written by flow/power_sources.tcl
# from floorplan.def: 50.0 um bump pitch a rail, 16.0 um pads on M9
sources.VDD = [
  ["M9", 34.250, 25.060],
  ["M9", 34.250, 29.060],
  ["M9", 34.250, 33.060],
  ["M9", 34.250, 37.060],
  ["M9", 21.750, 25.060],
  ["M9", 21.750, 29.060],
  ["M9", 21.750, 33.060],
  ["M9", 21.750, 37.060],
  ["M9", 34.250, 75.060],
  ["M9", 34.250, 79.060],
  ["M9", 34.250, 83.060],
  ["M9", 34.250, 87.060],
  ["M9", 21.750, 75.060],
  ["M9", 21.750, 79.060],
  ["M9", 21.750, 83.060],
  ["M9", 21.750, 87.060],
  ["M9", 34.250, 125.060],
  ["M9", 34.250, 129.060],
  ["M9", 34.250, 133.060],
  ["M9", 34.250, 137.060],
  ["M9", 21.750, 125.060],
  ["M9", 21.750, 129.060],
  ["M9", 21.750, 133.060],
  ["M9", 21.750, 137.060],
  ["M9", 34.250, 175.060],
  ["M9", 34.250, 179.060],
  ["M9", 34.250, 183.060],
  ["M9", 34.250, 187.060],
  ["M9", 21.750, 175.060],
  ["M9", 21.750, 179.060],
  ["M9", 21.750, 183.060],
  ["M9", 21.750, 187.060],
  ["M9", 34.250, 225.060],
  ["M9", 34.250, 229.060],
  ["M9", 34.250, 233.060],
  ["M9", 34.250, 237.060],
  ["M9", 21.750, 225.060],
  ["M9", 21.750, 229.060],
  ["M9", 21.750, 233.060],
  ["M9", 21.750, 237.060],
  ["M9", 34.250, 275.060],
  ["M9", 34.250, 279.060],
  ["M9", 34.250, 283.060],
  ["M9", 34.250, 287.060],
  ["M9", 21.750, 275.060],
  ["M9", 21.750, 279.060],
  ["M9", 21.750, 283.060],
  ["M9", 21.750, 287.060],
  ["M9", 84.250, 25.060],
  ["M9", 84.250, 29.060],
  ["M9", 84.250, 33.060],
  ["M9", 84.250, 37.060],
  ["M9", 71.750, 25.060],
  ["M9", 71.750, 29.060],
  ["M9", 71.750, 33.060],
  ["M9", 71.750, 37.060],
  ["M9", 84.250, 75.060],
  ["M9", 84.250, 79.060],
  ["M9", 84.250, 83.060],
  ["M9", 84.250, 87.060],
  ["M9", 71.750, 75.060],
  ["M9", 71.750, 79.060],
  ["M9", 71.750, 83.060],
  ["M9", 71.750, 87.060],
  ["M9", 84.250, 125.060],
  ["M9", 84.250, 129.060],
  ["M9", 84.250, 133.060],
  ["M9", 84.250, 137.060],
  ["M9", 71.750, 125.060],
  ["M9", 71.750, 129.060],
  ["M9", 71.750, 133.060],
  ["M9", 71.750, 137.060],
  ["M9", 84.250, 175.060],
  ["M9", 84.250, 179.060],
  ["M9", 84.250, 183.060],
  ["M9", 84.250, 187.060],
  ["M9", 71.750, 175.060],
  ["M9", 71.750, 179.060],
  ["M9", 71.750, 183.060],
  ["M9", 71.750, 187.060],
  ["M9", 84.250, 225.060],
  ["M9", 84.250, 229.060],
  ["M9", 84.250, 233.060],
  ["M9", 84.250, 237.060],
  ["M9", 71.750, 225.060],
  ["M9", 71.750, 229.060],
  ["M9", 71.750, 233.060],
  ["M9", 71.750, 237.060],
  ["M9", 84.250, 275.060],
  ["M9", 84.250, 279.060],
  ["M9", 84.250, 283.060],
  ["M9", 84.250, 287.060],
  ["M9", 71.750, 275.060],
  ["M9", 71.750, 279.060],
  ["M9", 71.750, 283.060],
  ["M9", 71.750, 287.060],
  ["M9", 134.250, 25.060],
  ["M9", 134.250, 29.060],
  ["M9", 134.250, 33.060],
  ["M9", 134.250, 37.060],
  ["M9", 121.750, 25.060],
  ["M9", 121.750, 29.060],
  ["M9", 121.750, 33.060],
  ["M9", 121.750, 37.060],
  ["M9", 134.250, 75.060],
  ["M9", 134.250, 79.060],
  ["M9", 134.250, 83.060],
  ["M9", 134.250, 87.060],
  ["M9", 121.750, 75.060],
  ["M9", 121.750, 79.060],
  ["M9", 121.750, 83.060],
  ["M9", 121.750, 87.060],
  ["M9", 134.250, 125.060],
  ["M9", 134.250, 129.060],
  ["M9", 134.250, 133.060],
  ["M9", 134.250, 137.060],
  ["M9", 121.750, 125.060],
  ["M9", 121.750, 129.060],
  ["M9", 121.750, 133.060],
  ["M9", 121.750, 137.060],
  ["M9", 134.250, 175.060],
  ["M9", 134.250, 179.060],
  ["M9", 134.250, 183.060],
  ["M9", 134.250, 187.060],
  ["M9", 121.750, 175.060],
  ["M9", 121.750, 179.060],
  ["M9", 121.750, 183.060],
  ["M9", 121.750, 187.060],
  ["M9", 134.250, 225.060],
  ["M9", 134.250, 229.060],
  ["M9", 134.250, 233.060],
  ["M9", 134.250, 237.060],
  ["M9", 121.750, 225.060],
  ["M9", 121.750, 229.060],
  ["M9", 121.750, 233.060],
  ["M9", 121.750, 237.060],
  ["M9", 134.250, 275.060],
  ["M9", 134.250, 279.060],
  ["M9", 134.250, 283.060],
  ["M9", 134.250, 287.060],
  ["M9", 121.750, 275.060],
  ["M9", 121.750, 279.060],
  ["M9", 121.750, 283.060],
  ["M9", 121.750, 287.060],
  ["M9", 184.250, 25.060],
  ["M9", 184.250, 29.060],
  ["M9", 184.250, 33.060],
  ["M9", 184.250, 37.060],
  ["M9", 171.750, 25.060],
  ["M9", 171.750, 29.060],
  ["M9", 171.750, 33.060],
  ["M9", 171.750, 37.060],
  ["M9", 184.250, 75.060],
  ["M9", 184.250, 79.060],
  ["M9", 184.250, 83.060],
  ["M9", 184.250, 87.060],
  ["M9", 171.750, 75.060],
  ["M9", 171.750, 79.060],
  ["M9", 171.750, 83.060],
  ["M9", 171.750, 87.060],
  ["M9", 184.250, 125.060],
  ["M9", 184.250, 129.060],
  ["M9", 184.250, 133.060],
  ["M9", 184.250, 137.060],
  ["M9", 171.750, 125.060],
  ["M9", 171.750, 129.060],
  ["M9", 171.750, 133.060],
  ["M9", 171.750, 137.060],
  ["M9", 184.250, 175.060],
  ["M9", 184.250, 179.060],
  ["M9", 184.250, 183.060],
  ["M9", 184.250, 187.060],
  ["M9", 171.750, 175.060],
  ["M9", 171.750, 179.060],
  ["M9", 171.750, 183.060],
  ["M9", 171.750, 187.060],
  ["M9", 184.250, 225.060],
  ["M9", 184.250, 229.060],
  ["M9", 184.250, 233.060],
  ["M9", 184.250, 237.060],
  ["M9", 171.750, 225.060],
  ["M9", 171.750, 229.060],
  ["M9", 171.750, 233.060],
  ["M9", 171.750, 237.060],
  ["M9", 184.250, 275.060],
  ["M9", 184.250, 279.060],
  ["M9", 184.250, 283.060],
  ["M9", 184.250, 287.060],
  ["M9", 171.750, 275.060],
  ["M9", 171.750, 279.060],
  ["M9", 171.750, 283.060],
  ["M9", 171.750, 287.060],
  ["M9", 234.250, 25.060],
  ["M9", 234.250, 29.060],
  ["M9", 234.250, 33.060],
  ["M9", 234.250, 37.060],
  ["M9", 221.750, 25.060],
  ["M9", 221.750, 29.060],
  ["M9", 221.750, 33.060],
  ["M9", 221.750, 37.060],
  ["M9", 234.250, 75.060],
  ["M9", 234.250, 79.060],
  ["M9", 234.250, 83.060],
  ["M9", 234.250, 87.060],
  ["M9", 221.750, 75.060],
  ["M9", 221.750, 79.060],
  ["M9", 221.750, 83.060],
  ["M9", 221.750, 87.060],
  ["M9", 234.250, 125.060],
  ["M9", 234.250, 129.060],
  ["M9", 234.250, 133.060],
  ["M9", 234.250, 137.060],
  ["M9", 221.750, 125.060],
  ["M9", 221.750, 129.060],
  ["M9", 221.750, 133.060],
  ["M9", 221.750, 137.060],
  ["M9", 234.250, 175.060],
  ["M9", 234.250, 179.060],
  ["M9", 234.250, 183.060],
  ["M9", 234.250, 187.060],
  ["M9", 221.750, 175.060],
  ["M9", 221.750, 179.060],
  ["M9", 221.750, 183.060],
  ["M9", 221.750, 187.060],
  ["M9", 234.250, 225.060],
  ["M9", 234.250, 229.060],
  ["M9", 234.250, 233.060],
  ["M9", 234.250, 237.060],
  ["M9", 221.750, 225.060],
  ["M9", 221.750, 229.060],
  ["M9", 221.750, 233.060],
  ["M9", 221.750, 237.060],
  ["M9", 234.250, 275.060],
  ["M9", 234.250, 279.060],
  ["M9", 234.250, 283.060],
  ["M9", 234.250, 287.060],
  ["M9", 221.750, 275.060],
  ["M9", 221.750, 279.060],
  ["M9", 221.750, 283.060],
  ["M9", 221.750, 287.060],
  ["M9", 284.250, 25.060],
  ["M9", 284.250, 29.060],
  ["M9", 284.250, 33.060],
  ["M9", 284.250, 37.060],
  ["M9", 271.750, 25.060],
  ["M9", 271.750, 29.060],
  ["M9", 271.750, 33.060],
  ["M9", 271.750, 37.060],
  ["M9", 284.250, 75.060],
  ["M9", 284.250, 79.060],
  ["M9", 284.250, 83.060],
  ["M9", 284.250, 87.060],
  ["M9", 271.750, 75.060],
  ["M9", 271.750, 79.060],
  ["M9", 271.750, 83.060],
  ["M9", 271.750, 87.060],
  ["M9", 284.250, 125.060],
  ["M9", 284.250, 129.060],
  ["M9", 284.250, 133.060],
  ["M9", 284.250, 137.060],
  ["M9", 271.750, 125.060],
  ["M9", 271.750, 129.060],
  ["M9", 271.750, 133.060],
  ["M9", 271.750, 137.060],
  ["M9", 284.250, 175.060],
  ["M9", 284.250, 179.060],
  ["M9", 284.250, 183.060],
  ["M9", 284.250, 187.060],
  ["M9", 271.750, 175.060],
  ["M9", 271.750, 179.060],
  ["M9", 271.750, 183.060],
  ["M9", 271.750, 187.060],
  ["M9", 284.250, 225.060],
  ["M9", 284.250, 229.060],
  ["M9", 284.250, 233.060],
  ["M9", 284.250, 237.060],
  ["M9", 271.750, 225.060],
  ["M9", 271.750, 229.060],
  ["M9", 271.750, 233.060],
  ["M9", 271.750, 237.060],
  ["M9", 284.250, 275.060],
  ["M9", 284.250, 279.060],
  ["M9", 284.250, 283.060],
  ["M9", 284.250, 287.060],
  ["M9", 271.750, 275.060],
  ["M9", 271.750, 279.060],
  ["M9", 271.750, 283.060],
  ["M9", 271.750, 287.060],
  ["M9", 334.250, 25.060],
  ["M9", 334.250, 29.060],
  ["M9", 334.250, 33.060],
  ["M9", 334.250, 37.060],
  ["M9", 321.750, 25.060],
  ["M9", 321.750, 29.060],
  ["M9", 321.750, 33.060],
  ["M9", 321.750, 37.060],
  ["M9", 334.250, 75.060],
  ["M9", 334.250, 79.060],
  ["M9", 334.250, 83.060],
  ["M9", 334.250, 87.060],
  ["M9", 321.750, 75.060],
  ["M9", 321.750, 79.060],
  ["M9", 321.750, 83.060],
  ["M9", 321.750, 87.060],
  ["M9", 334.250, 125.060],
  ["M9", 334.250, 129.060],
  ["M9", 334.250, 133.060],
  ["M9", 334.250, 137.060],
  ["M9", 321.750, 125.060],
  ["M9", 321.750, 129.060],
  ["M9", 321.750, 133.060],
  ["M9", 321.750, 137.060],
  ["M9", 334.250, 175.060],
  ["M9", 334.250, 179.060],
  ["M9", 334.250, 183.060],
  ["M9", 334.250, 187.060],
  ["M9", 321.750, 175.060],
  ["M9", 321.750, 179.060],
  ["M9", 321.750, 183.060],
  ["M9", 321.750, 187.060],
  ["M9", 334.250, 225.060],
  ["M9", 334.250, 229.060],
  ["M9", 334.250, 233.060],
  ["M9", 334.250, 237.060],
  ["M9", 321.750, 225.060],
  ["M9", 321.750, 229.060],
  ["M9", 321.750, 233.060],
  ["M9", 321.750, 237.060],
  ["M9", 334.250, 275.060],
  ["M9", 334.250, 279.060],
  ["M9", 334.250, 283.060],
  ["M9", 334.250, 287.060],
  ["M9", 321.750, 275.060],
  ["M9", 321.750, 279.060],
  ["M9", 321.750, 283.060],
  ["M9", 321.750, 287.060],
]
sources.VSS = [
  ["M9", 53.000, 50.060],
  ["M9", 53.000, 54.060],
  ["M9", 53.000, 58.060],
  ["M9", 53.000, 62.060],
  ["M9", 53.000, 100.060],
  ["M9", 53.000, 104.060],
  ["M9", 53.000, 108.060],
  ["M9", 53.000, 112.060],
  ["M9", 53.000, 150.060],
  ["M9", 53.000, 154.060],
  ["M9", 53.000, 158.060],
  ["M9", 53.000, 162.060],
  ["M9", 53.000, 200.060],
  ["M9", 53.000, 204.060],
  ["M9", 53.000, 208.060],
  ["M9", 53.000, 212.060],
  ["M9", 53.000, 250.060],
  ["M9", 53.000, 254.060],
  ["M9", 53.000, 258.060],
  ["M9", 53.000, 262.060],
  ["M9", 103.000, 50.060],
  ["M9", 103.000, 54.060],
  ["M9", 103.000, 58.060],
  ["M9", 103.000, 62.060],
  ["M9", 103.000, 100.060],
  ["M9", 103.000, 104.060],
  ["M9", 103.000, 108.060],
  ["M9", 103.000, 112.060],
  ["M9", 103.000, 150.060],
  ["M9", 103.000, 154.060],
  ["M9", 103.000, 158.060],
  ["M9", 103.000, 162.060],
  ["M9", 103.000, 200.060],
  ["M9", 103.000, 204.060],
  ["M9", 103.000, 208.060],
  ["M9", 103.000, 212.060],
  ["M9", 103.000, 250.060],
  ["M9", 103.000, 254.060],
  ["M9", 103.000, 258.060],
  ["M9", 103.000, 262.060],
  ["M9", 153.000, 50.060],
  ["M9", 153.000, 54.060],
  ["M9", 153.000, 58.060],
  ["M9", 153.000, 62.060],
  ["M9", 153.000, 100.060],
  ["M9", 153.000, 104.060],
  ["M9", 153.000, 108.060],
  ["M9", 153.000, 112.060],
  ["M9", 153.000, 150.060],
  ["M9", 153.000, 154.060],
  ["M9", 153.000, 158.060],
  ["M9", 153.000, 162.060],
  ["M9", 153.000, 200.060],
  ["M9", 153.000, 204.060],
  ["M9", 153.000, 208.060],
  ["M9", 153.000, 212.060],
  ["M9", 153.000, 250.060],
  ["M9", 153.000, 254.060],
  ["M9", 153.000, 258.060],
  ["M9", 153.000, 262.060],
  ["M9", 203.000, 50.060],
  ["M9", 203.000, 54.060],
  ["M9", 203.000, 58.060],
  ["M9", 203.000, 62.060],
  ["M9", 203.000, 100.060],
  ["M9", 203.000, 104.060],
  ["M9", 203.000, 108.060],
  ["M9", 203.000, 112.060],
  ["M9", 203.000, 150.060],
  ["M9", 203.000, 154.060],
  ["M9", 203.000, 158.060],
  ["M9", 203.000, 162.060],
  ["M9", 203.000, 200.060],
  ["M9", 203.000, 204.060],
  ["M9", 203.000, 208.060],
  ["M9", 203.000, 212.060],
  ["M9", 203.000, 250.060],
  ["M9", 203.000, 254.060],
  ["M9", 203.000, 258.060],
  ["M9", 203.000, 262.060],
  ["M9", 253.000, 50.060],
  ["M9", 253.000, 54.060],
  ["M9", 253.000, 58.060],
  ["M9", 253.000, 62.060],
  ["M9", 253.000, 100.060],
  ["M9", 253.000, 104.060],
  ["M9", 253.000, 108.060],
  ["M9", 253.000, 112.060],
  ["M9", 253.000, 150.060],
  ["M9", 253.000, 154.060],
  ["M9", 253.000, 158.060],
  ["M9", 253.000, 162.060],
  ["M9", 253.000, 200.060],
  ["M9", 253.000, 204.060],
  ["M9", 253.000, 208.060],
  ["M9", 253.000, 212.060],
  ["M9", 253.000, 250.060],
  ["M9", 253.000, 254.060],
  ["M9", 253.000, 258.060],
  ["M9", 253.000, 262.060],
  ["M9", 303.000, 50.060],
  ["M9", 303.000, 54.060],
  ["M9", 303.000, 58.060],
  ["M9", 303.000, 62.060],
  ["M9", 303.000, 100.060],
  ["M9", 303.000, 104.060],
  ["M9", 303.000, 108.060],
  ["M9", 303.000, 112.060],
  ["M9", 303.000, 150.060],
  ["M9", 303.000, 154.060],
  ["M9", 303.000, 158.060],
  ["M9", 303.000, 162.060],
  ["M9", 303.000, 200.060],
  ["M9", 303.000, 204.060],
  ["M9", 303.000, 208.060],
  ["M9", 303.000, 212.060],
  ["M9", 303.000, 250.060],
  ["M9", 303.000, 254.060],
  ["M9", 303.000, 258.060],
  ["M9", 303.000, 262.060],
]
