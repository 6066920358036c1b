UNIT_BUILD   ?= build/unit
SYMBOL_CASE  ?= tests/cases/symbol_select_o1.txt

.PHONY: unit-symbols

unit-symbols:
	mkdir -p $(UNIT_BUILD)/symbols
	verilator --binary --timing -j 4 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
		--top-module symbol_select_tb -Mdir $(UNIT_BUILD)/symbols -o symbol_select_tb \
		tests/unit/symbol_select_tb.sv rtl/symbol_select.sv
	$(UNIT_BUILD)/symbols/symbol_select_tb +case=$(SYMBOL_CASE)
