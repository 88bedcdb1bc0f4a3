# ============================================================================
# global_place.tcl  Top scan chains and probe buffers after placement
# ============================================================================

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] probe_buffers.tcl]
