# ============================================================================
# renamed_slice.sh  Top netlist with the fourth slice instance renamed
# ============================================================================
# expect: ^FAIL slice SPEF at g_slice\[3\]\.u_slice

set -e
sed 's/\\g_slice\[3\]\.u_slice /\\g_slice[3].u_slice_spare /' "$FLAT_TOP_NETLIST" > "$1/top.v"
grep -q 'g_slice\[3\]\.u_slice_spare ' "$1/top.v"
echo "FLAT_TOP_NETLIST=$1/top.v"
