# ============================================================================
# unannotated_net.sh  Slice SPEF without its first internal net
# ============================================================================
# expect: ^FAIL no parasitics at driver g_slice

# The first net that joins two or more instance pins and no port is left
# out. awk fails when it finds none.
set -e
awk '
  /^\*D_NET / { open = 1; block = $0 "\n"; ports = 0; pins = 0; next }
  open {
    block = block $0 "\n"
    if ($1 == "*P") ports++
    if ($1 == "*I") pins++
    if ($1 == "*END") {
      open = 0
      if (!dropped && ports == 0 && pins >= 2) dropped = 1
      else printf "%s", block
    }
    next
  }
  { print }
  END { exit !dropped }
' "$FLAT_SLICE_SPEF" > "$1/slice.spef"
echo "FLAT_SLICE_SPEF=$1/slice.spef"
