# ============================================================================
# unmatched_sdc.sh  Functional SDC naming a reset port that does not exist
# ============================================================================
# expect: ^FAIL constraints: Warning.*trst_b

set -e
mkdir -p "$1/sdc"
cp "$FLAT_SDC_DIR"/fse_top_*.sdc "$1/sdc/"
sed -i 's/get_ports {rst_n presetn trst_n}/get_ports {rst_n presetn trst_b}/' "$1/sdc/fse_top_func.sdc"
if cmp -s "$1/sdc/fse_top_func.sdc" "$FLAT_SDC_DIR/fse_top_func.sdc"; then exit 1; fi
echo "FLAT_SDC_DIR=$1/sdc"
