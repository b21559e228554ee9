# SYNTHESIS
set synth_keep_modules {
  mae_dispatch_port
  mae_profile_table
  mae_thread_context
  mae_engine
  mae_request_arbiter
  mae_merge
  mae_completion_port
}

# FLOORPLAN
# Port buffers and repair add about 1% to the cell area after the scan swap, and the clock tree and hold
# buffers about 4% more, so that the routed tile sits at the target.
set core_utilization 0.54
set placement_growth 1.05
set max_routing_layer M6
set route_congestion_iterations 100

# SCAN
set scan_chain_count 4
set scan_clock_chains {clk {0 3}}

# PLACEMENT
set place_density 0.60

# DETAILED ROUTE
# In the first pass the route reached no violation in its seventh iteration (four were left from the fourth
# to the sixth, each taking 1 to 25 minutes); it stops after ten, and what it leaves is listed.
set route_iterations 10

# ECO
# The first pass's sign-off read seven completion-port flops clocked 63 ps after the rest of their clock net (200 ps
# of clock slew), slew over the limit at the far loads of nets whose routed wires detour, and setup misses from the
# merge stage's thread select. The ECO stage's edits for them (clock electrical setup hold) were tried once on the
# routed database (runs, Tile first pass, ECO trial): the edits met setup and hold on estimates, and the detailed
# route of the changed nets went wrong (594,163 violations at 30% of its first iteration). Until that is
# understood, the tile goes from the route to the final stage without edits.
set eco_edits {}
