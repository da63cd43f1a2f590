# standard-cell power while idle against the nominal full load
set limit(idle_ratio_pct) 15.0
# flip-flop outputs that take their activity from the dump
set limit(annotated_flop_pct) 50.0
