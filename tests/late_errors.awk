# ============================================================================
# late_errors.awk  Count simulator error messages after a given time
# ============================================================================

# Icarus prints the time on the line after its ERROR line, in the precision
# of the simulation. Verilator puts it in brackets ahead of %Error, in the
# testbench's $timeformat. A limit given with -v after is read in that unit,
# and without one every message counts.

# Icarus
/^ERROR/ { error = 1; next }
error && /Time:/ { if ($2 + 0 >= after) late++; error = 0 }

# Verilator
/^\[[0-9.]+( [a-z]+)?\] %Error:/ { if (substr($1, 2) + 0 >= after) late++ }

END { print late + 0 }
