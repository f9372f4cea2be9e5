# ============================================================================
# negative_slack.sh  Functional SDC with a 100 ps core clock
# ============================================================================
# expect: ^FAIL setup WNS -[0-9]

set -e
mkdir -p "$1/sdc"
cp "$FLAT_SDC_DIR"/fse_top_*.sdc "$1/sdc/"
sed -i 's/^set clk_period  888\.8$/set clk_period  100.0/' "$1/sdc/fse_top_func.sdc"
if cmp -s "$1/sdc/fse_top_func.sdc" "$FLAT_SDC_DIR/fse_top_func.sdc"; then exit 1; fi
echo "FLAT_SDC_DIR=$1/sdc"
