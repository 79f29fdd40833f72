# Four-state reset check

XCHECK_DIR ?= build/checks/xcheck
XCHECK_RTL ?= rtl
XCHECK_SIM = poppy sim --timescale 1ns/1ps -f {files} --top xcheck_tb --seed 1

.PHONY: xcheck

xcheck:
	python3 tests/xcheck/run_xcheck.py --command "$(XCHECK_SIM)" --rtl $(XCHECK_RTL) --work $(XCHECK_DIR)
