# ============================================================================
# partition.tcl: power grid and routing of a hardened partition
# ============================================================================
source flow/kit.tcl

# Partitions route and carry their grid up to M5, where their supply pins
# are. M6 and above belong to the top.
set routing_layers    {M2 M5}

# layer  width  spacing  pitch  offset
set grid_straps {
  {M5    0.12   0.072    5.4    0.3}
}
set grid_connects {
  {M1 M2}
  {M2 M5}
}

# The supply pins of the SRAMs and register files are M4 bars under the M5
# straps.
set macro_connects {
  {M4 M5}
}
