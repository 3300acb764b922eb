# ============================================================================
# first_routes.tcl : end global routing after its first routes
# ============================================================================

# A deadline that has already passed makes laypnr's global_route stop right
# after the first routes (LPN-0187), so its congestion report holds their
# overflow. The deadline stays set, and the run exits with code 5 (LPN-0188).
set_deadline 0
