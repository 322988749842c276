# ROWS
# Input rows: module, instances, cells, registers, clock gates, buffers, area.
BEGIN {
    format = "%-22s %9s %7s %9s %11s %7s %11s %14s\n"
    printf format, "module", "instances", "cells", "registers", "clock_gates", "buffers", "area_um2", "cells_in_block"
}

{
    printf format, $1, $2, $3, $4, $5, $6, $7, $2 * $3
    for (i = 3; i <= 7; i++)
        sum[i] += $2 * $i
}

# FLAT REFERENCE
# Standard cells of the flat netlist, without the SRAMs.
END {
    while ((getline line < counts) > 0) {
        if (split(line, word) != 3 || word[3] !~ /^sg13g2_/)
            continue
        flat[3] += word[1]
        flat[7] += word[2]
        if (word[3] ~ /_slgcp_/)
            flat[5] += word[1]
        else if (word[3] ~ /_buf_/)
            flat[6] += word[1]
    }
    while ((getline line < synthesis_log) > 0)
        if (split(line, word) == 2 && word[1] == "registers")
            flat[4] = word[2]

    if (flat[3] == 0 || flat[4] == 0) {
        print "no flat counts in " counts " or " synthesis_log > "/dev/stderr"
        exit 1
    }

    printf format, "sum_of_parts", "", sum[3], sum[4], sum[5], sum[6], sprintf("%.1f", sum[7]), sum[3]
    printf format, "flat_synthesis", "", flat[3], flat[4], flat[5], flat[6], sprintf("%.1f", flat[7]), flat[3]
    printf format, "flat_minus_sum", "", flat[3] - sum[3], flat[4] - sum[4], flat[5] - sum[5], flat[6] - sum[6], sprintf("%.1f", flat[7] - sum[7]), flat[3] - sum[3]
}
