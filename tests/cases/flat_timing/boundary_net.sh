# ============================================================================
# boundary_net.sh  Slice SPEF without its first input port net
# ============================================================================
# expect: ^FAIL no parasitics from \S+ to g_slice

# The loads inside each slice then lie beyond the network of the top's
# driver. awk fails when it finds no such net.
set -e
awk '
  /^\*D_NET / { open = 1; block = $0 "\n"; inputs = 0; pins = 0; next }
  open {
    block = block $0 "\n"
    if ($1 == "*P" && $3 == "I") inputs++
    if ($1 == "*I") pins++
    if ($1 == "*END") {
      open = 0
      if (!dropped && inputs == 1 && pins >= 1) dropped = 1
      else printf "%s", block
    }
    next
  }
  { print }
  END { exit !dropped }
' "$FLAT_SLICE_SPEF" > "$1/slice.spef"
echo "FLAT_SLICE_SPEF=$1/slice.spef"
