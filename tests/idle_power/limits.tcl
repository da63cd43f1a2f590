# standard-cell power while idle against the nominal full load
set limit(idle_ratio_pct) 15.0
# standard-cell pins that take their activity from the simulation
set limit(annotated_pin_pct) 99.0
