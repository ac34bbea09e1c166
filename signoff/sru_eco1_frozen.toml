# The layout of sru_eco1 is rebuilt at the frozen outline, pin order and
# abstract of sru (runs/r33-eco-layout.rst), so placement and the clock
# tree are its own.
[frozen]
start = "build/sru/$stage.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO's layout is rebuilt from the patched RTL at the outline, pins and pin order of the release, since the edit of the release database did not route"
