# ulc_slice settings

BLACKBOXES = fakeram_256x64
BLOCKS =
FLOORPLAN_SCRIPT = flow/floorplan_slice.tcl
CTS_SCRIPT = flow/cts.tcl
PDN_SCRIPT = flow/pdn_slice.tcl
TOP_LAYER = M6
CORNERS = ss ff
# The top times at SS and FF, and sign-off also reads the typical view
VIEW_CORNERS = ss tt ff
REPAIR_TNS = 100
PLACE_DENSITY = 0.62
# Ports that the build SDC holds at 0 by case analysis
STATIC_PORTS = test_mode mbist_mode
SCAN_CHAINS = 0 1 2 3

# Hold is closed 6 ps beyond the SDC's 8 ps, for the top's spread in front of the slice
HOLD_MARGIN = 6

# Clock tree sink clusters
CTS_CLUSTER_SIZE = 24
CTS_CLUSTER_DIAMETER = 30

# Global routing capacity taken off M2 and above
ROUTE_ADJUSTMENT = 0.25
