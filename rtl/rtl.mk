# ============================================================================
# rtl.mk  Slice lint and unit tests
# ============================================================================

RTL_BUILD := build/rtl

SLICE_RTL := rtl/common/clock_gate.sv \
             rtl/common/reset_sync.sv \
             rtl/common/sync_2ff.sv \
             rtl/common/sram_256x128.sv \
             rtl/common/sram_64x28.sv \
             rtl/slice/slice_cmd.sv \
             rtl/slice/slice_req.sv \
             rtl/slice/slice_beat.sv \
             rtl/slice/slice_sb.sv \
             rtl/slice/slice_rd.sv \
             rtl/slice/slice_bist.sv \
             rtl/slice/fse_slice.sv

RTL_MODELS := tb/macros/fakeram_256x128.sv \
              tb/macros/fakeram7_64x28.sv \
              tests/cases/ICGx1_ASAP7_75t_R.sv

RTL_UNIT_TESTS := sram_wrapper_tb fse_slice_tb

.PHONY: rtl-lint rtl-unit rtl-reset

rtl-lint:
	verilator --lint-only -Wall -Wno-fatal --top-module fse_slice $(SLICE_RTL) $(RTL_MODELS)

# A test passes only when it prints TEST PASS and no error.
rtl-unit:
	@mkdir -p $(RTL_BUILD)
	@status=0; \
	for test in $(RTL_UNIT_TESTS); do \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    --Mdir $(RTL_BUILD)/$$test --top-module $$test -o $$test \
	    $(SLICE_RTL) $(RTL_MODELS) tests/cases/$$test.sv \
	    > $(RTL_BUILD)/$$test.build.log 2>&1 || { echo "$$test: build failed"; status=1; continue; }; \
	  timeout 120 $(RTL_BUILD)/$$test/$$test > $(RTL_BUILD)/$$test.log 2>&1; \
	  if grep -qx "TEST PASS" $(RTL_BUILD)/$$test.log && \
	     ! grep -q -e "TEST FAIL" -e "%Error" $(RTL_BUILD)/$$test.log; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL (see $(RTL_BUILD)/$$test.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Four-state run: every slice output must be known after the minimum reset.
rtl-reset:
	@mkdir -p $(RTL_BUILD)/icarus
	iverilog -g2012 -o $(RTL_BUILD)/icarus/fse_slice_reset_tb.vvp -s fse_slice_reset_tb \
	  $(SLICE_RTL) $(RTL_MODELS) tests/cases/fse_slice_reset_tb.sv
	vvp -n $(RTL_BUILD)/icarus/fse_slice_reset_tb.vvp > $(RTL_BUILD)/fse_slice_reset_tb.log 2>&1
	@grep -qx "TEST PASS" $(RTL_BUILD)/fse_slice_reset_tb.log && echo "fse_slice_reset_tb: pass" || \
	  { echo "fse_slice_reset_tb: FAIL (see $(RTL_BUILD)/fse_slice_reset_tb.log)"; exit 1; }
