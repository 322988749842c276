# The physical flow reads this file. scan_en and scan_mode are left free so that placement,
# clock tree and repair also time the shift and capture paths, which the functional
# constraints hold still by case analysis.
set ::lgc_scan_free 1
source [file join [file dirname [info script]] lgc_func.sdc]
unset ::lgc_scan_free
