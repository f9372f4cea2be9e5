# ============================================================================
# missing_slice_spef.sh  Slice SPEF path that names no file
# ============================================================================
# expect: ^FAIL missing input: .*/missing\.spef

echo "FLAT_SLICE_SPEF=$1/missing.spef"
