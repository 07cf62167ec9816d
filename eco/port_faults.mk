# Releases 1.2 and 2.5: the port faults mended, laid out afresh

# Release 1.1's sources: the frozen RTL, model and testbench with the
# correction order change, and the design file pointed at the copy
ECO1 := build/eco1
ECO1_PATCH := eco/correction_order.patch
ECO1_SRC := $(ECO1)/src

.PHONY: eco1-src r12-src g1200-base-src

eco1-src: $(ECO1_SRC)/.applied

$(ECO1_SRC)/.applied: $(ECO1_PATCH) $(RELEASE_RTL_FILES) $(wildcard model/*.sv tb/*.sv) design.json
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb design.json $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	sed -e 's|"rtl/|"$(ECO1_SRC)/rtl/|g' -e 's|"model/|"$(ECO1_SRC)/model/|g' -e 's|"tb/|"$(ECO1_SRC)/tb/|g' \
		$(ECO1_SRC)/design.json > $(ECO1)/design.json
	touch $@

# Release 1.2's sources: release 1.1's with the port fault patch
R12 := build/r12
R12_PATCH := eco/port_faults.patch
R12_SRC := $(R12)/src
R12_RTL := $(addprefix $(R12_SRC)/,$(RELEASE_RTL_FILES))

r12-src: $(R12_SRC)/.applied

$(R12_SRC)/.applied: $(R12_PATCH) $(ECO1_SRC)/.applied
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_SRC)/design.json $(R12_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(R12_SRC) < $(R12_PATCH)
	sed -e 's|"rtl/|"$(R12_SRC)/rtl/|g' -e 's|"model/|"$(R12_SRC)/model/|g' -e 's|"tb/|"$(R12_SRC)/tb/|g' \
		$(R12_SRC)/design.json > $(R12)/design.json
	touch $@

$(R12_RTL): $(R12_SRC)/.applied ;

# The grade's sources before its SRAM clock gates: release 1.2's with the
# correction stall change and the stall decided ahead of a later beat's error
G1200_BASE := build/g1200
G1200_BASE_SRC := $(G1200_BASE)/src
G1200_BASE_PATCHES := eco/correction_stall.patch eco/stall_first.patch
G1200_BASE_RTL := $(addprefix $(G1200_BASE_SRC)/,$(RELEASE_RTL_FILES))

g1200-base-src: $(G1200_BASE_SRC)/.applied

$(G1200_BASE_SRC)/.applied: $(G1200_BASE_PATCHES) $(R12_SRC)/.applied
	rm -rf $(G1200_BASE_SRC)
	mkdir -p $(G1200_BASE_SRC)
	cp -r $(R12_SRC)/rtl $(R12_SRC)/model $(R12_SRC)/tb $(R12_SRC)/design.json $(G1200_BASE_SRC)/
	for change in $(G1200_BASE_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(G1200_BASE_SRC) < $$change || exit 1; done
	sed -e 's|"rtl/|"$(G1200_BASE_SRC)/rtl/|g' -e 's|"model/|"$(G1200_BASE_SRC)/model/|g' -e 's|"tb/|"$(G1200_BASE_SRC)/tb/|g' \
		$(G1200_BASE_SRC)/design.json > $(G1200_BASE)/base_design.json
	touch $@

$(G1200_BASE_RTL): $(G1200_BASE_SRC)/.applied ;

# Release 2.5's layout: the grade's, with its SRAM clock gates and spare cells
.PHONY: g1200-rel25-layout g1200-rel25-signoff
G1200_REL25_SIGNOFF_OUT := build/signoff/rel25

g1200-rel25-layout: g1200-eco2-layout

# Sign-off of release 2.5, then the own scripts on its layout
g1200-rel25-signoff: g1200-rel25-layout
	status=0; \
	signoff run signoff/$(DESIGN)_1200_rel25.toml --out $(G1200_REL25_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory g1200-eco2-checks || status=1; \
	exit $$status
