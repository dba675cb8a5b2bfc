# ============================================================================
# late_errors.awk  Count RTL assertion errors after the power-up reset
# ============================================================================

# host_core compares its two start registers at the first clock edge, before
# either is loaded, so errors before the resets release at 100 ns are left out
/^ERROR/ { error = 1; next }
error && /Time:/ { if ($2 + 0 >= 100000) late++; error = 0 }
END { print late + 0 }
