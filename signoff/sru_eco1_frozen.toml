# written by make DESIGN=sru_eco1 frozen-update from the ECO's edits (eco/edit.tcl)
[frozen]
start = "build/sru/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "no ECO edits yet"
