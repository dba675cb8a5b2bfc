# ============================================================================
# late_errors.awk  Count simulator assertion error messages
# ============================================================================

# Icarus prints the time on the line after its ERROR line. Verilator puts it
# in brackets ahead of %Error.

# Icarus
/^ERROR/ { error = 1; next }
error && /Time:/ { count++; error = 0 }

# Verilator
/^\[[0-9.]+( [a-z]+)?\] %Error:/ { count++ }

END { print count + 0 }
