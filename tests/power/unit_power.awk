# Power by unit in each window

# Take the window from the file name, instances_full.txt or instances_idle.txt
FNR == 1 {
    if (!match(FILENAME, /instances_(full|idle)[.]txt$/)) {
        printf "   %s is neither instances_full.txt nor instances_idle.txt\n", FILENAME
        failed = 1
        exit 1
    }
    window = substr(FILENAME, RSTART + 10, 4)
    seen[window] = 1
    if ($1 != "Internal" || $4 != "Total") {
        printf "   %s does not begin with the report_power -instances header\n", FILENAME
        failed = 1
        exit 1
    }
    next
}
FNR <= 3 {
    next
}

# Antenna diodes read a small negative total, so the sign is allowed
NF == 5 && $4 ~ /^-?[0-9.]+e[-+][0-9]+$/ {
    unit = index($5, ".") ? substr($5, 1, index($5, ".") - 1) : "(top)"
    power[unit, window] += $4
    units[unit] = 1
    total[window] += $4
    count[window]++
    next
}

{
    printf "   cannot read line %d of %s: %s\n", FNR, FILENAME, $0
    failed = 1
    exit 1
}

END {
    if (failed) {
        exit 1
    }
    split("full idle", windows)
    for (i = 1; i <= 2; i++) {
        if (!seen[windows[i]] || total[windows[i]] <= 0) {
            printf "   no instance power for the %s window\n", windows[i]
            exit 1
        }
    }

    # Print one row per unit, then the totals, for sort to order the rows
    for (unit in units) {
        printf "unit %-24s %10.4f %6.1f%% %10.4f %6.1f%%\n", unit,
            1e3 * power[unit, "full"], 100 * power[unit, "full"] / total["full"],
            1e3 * power[unit, "idle"], 100 * power[unit, "idle"] / total["idle"]
    }
    printf "total %-24s %10.4f %6.1f%% %10.4f %6.1f%%\n", "(all instances)", 1e3 * total["full"], 100, 1e3 * total["idle"], 100
    printf "count %d %d\n", count["full"], count["idle"]
}
