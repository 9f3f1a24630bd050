UNITS_BUILD := build/units
UNITS_PYTHON ?= python3
UNITS_JOBS ?= 2
UNITS_VERILATOR := verilator --binary --timing --assert -j $(UNITS_JOBS) -Wno-fatal -Wno-lint -Wno-style

BOX_RTL := rtl/rtu_pkg.sv rtl/rtu_bf16_round.sv rtl/rtu_fp32_round.sv rtl/rtu_ray_interval.sv \
  rtl/rtu_fp_diff.sv rtl/rtu_offset_scale.sv rtl/rtu_bf16_add.sv rtl/rtu_bf16_mul.sv rtl/rtu_slab.sv \
  rtl/rtu_child_sort.sv rtl/rtu_box_tester.sv
RECIPROCAL_RTL := rtl/rtu_pkg.sv rtl/rtu_bf16_round.sv rtl/rtu_reciprocal_axis.sv rtl/rtu_reciprocal.sv

.PHONY: units units-box units-reciprocal

units: units-box units-reciprocal

$(UNITS_BUILD)/box/Vbox_tester_tb: $(BOX_RTL) tests/units/box_tester_tb.sv
	mkdir -p $(UNITS_BUILD)/box
	$(UNITS_VERILATOR) --Mdir $(UNITS_BUILD)/box --top-module box_tester_tb -o Vbox_tester_tb $^

$(UNITS_BUILD)/reciprocal/Vreciprocal_tb: $(RECIPROCAL_RTL) tests/units/reciprocal_tb.sv
	mkdir -p $(UNITS_BUILD)/reciprocal
	$(UNITS_VERILATOR) --Mdir $(UNITS_BUILD)/reciprocal --top-module reciprocal_tb -o Vreciprocal_tb $^

$(UNITS_BUILD)/own/boxtest/vectors.hex: tests/units/arith_ref.py
	mkdir -p $(dir $@)
	$(UNITS_PYTHON) tests/units/arith_ref.py boxtest $@ --count 6000 --seed 1

$(UNITS_BUILD)/own/reciprocal/vectors.hex: tests/units/arith_ref.py
	mkdir -p $(dir $@)
	$(UNITS_PYTHON) tests/units/arith_ref.py reciprocal $@ --count 20000 --seed 1

# Own exact-arithmetic vectors first, then the reference model's vectors, which must exist.
units-box: $(UNITS_BUILD)/box/Vbox_tester_tb $(UNITS_BUILD)/own/boxtest/vectors.hex
	$(UNITS_BUILD)/box/Vbox_tester_tb +VECTORS=$(UNITS_BUILD)/own/boxtest/vectors.hex +META=$(UNITS_BUILD)/own/boxtest/meta.hex
	$(UNITS_BUILD)/box/Vbox_tester_tb +VECTORS=tests/cases/boxtest/vectors.hex +META=tests/cases/boxtest/meta.hex

units-reciprocal: $(UNITS_BUILD)/reciprocal/Vreciprocal_tb $(UNITS_BUILD)/own/reciprocal/vectors.hex
	$(UNITS_BUILD)/reciprocal/Vreciprocal_tb +VECTORS=$(UNITS_BUILD)/own/reciprocal/vectors.hex +META=$(UNITS_BUILD)/own/reciprocal/meta.hex
	$(UNITS_BUILD)/reciprocal/Vreciprocal_tb +VECTORS=tests/cases/reciprocal/vectors.hex +META=tests/cases/reciprocal/meta.hex
