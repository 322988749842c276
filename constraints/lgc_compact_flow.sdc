# The compact derivative's layout flow reads this file. scan_en and scan_mode are left free, as
# in the released flow, so that repair also times the shift and capture paths.
set ::lgc_scan_free 1
source [file join [file dirname [info script]] lgc_compact_func.sdc]
unset ::lgc_scan_free
