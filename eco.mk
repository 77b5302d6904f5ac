# REVISION 02
# Revision 01 stays frozen in rtl/ and tb/. Revision 02 is their copy under the build folder
# with the patches in eco/ applied.
ECO_DIR ?= build/manghen_zns_eco1
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES ?= eco/rev02_rtl.patch $(wildcard eco/rev02_tb.patch)
ECO_RTL_FILE_LIST = $(ECO_SRC)/rtl/files.f
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

.PHONY: eco-src eco-src-bad eco-synth eco-bench eco-inputs

eco-src: $(ECO_RTL_FILE_LIST)

# SOURCE DIGEST
# The digest is rewritten only when the content or the set of inputs changes, so the copy
# and everything built from it follow content and not dates.
eco-inputs:

$(ECO_DIR)/src.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED COPY
# A patch must apply exactly. A hunk that needs fuzz or lands at an offset was made against
# other sources, so it fails the copy too.
$(ECO_RTL_FILE_LIST): $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch_file"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch_file \
	    > $(ECO_DIR)/patch.log 2>&1; \
	  status=$$?; \
	  cat $(ECO_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q '^Hunk #[0-9]* succeeded' $(ECO_DIR)/patch.log; then \
	    echo "$$patch_file does not apply cleanly"; rm -rf $(ECO_SRC); exit 1; \
	  fi; \
	done
	sed -i -E 's#^([[:space:]]*)(rtl|tb)/#\1$(ECO_SRC)/\2/#' $@
	@if sed -e 's/#.*//' $@ | grep -v '^[[:space:]]*$$' | grep -v '^$(ECO_SRC)/'; then \
	  echo "$@ names files outside the patched copy"; rm -f $@; exit 1; \
	fi

# The second target must see the copy refused for an RTL patch whose first context line was
# changed (fuzz) and for one whose hunks were moved five lines up (offset).
ECO_BAD_DIR := build/own_checks/eco_src

eco-src-bad:
	@mkdir -p $(ECO_BAD_DIR)
	@for fault in fuzz offset; do \
	  bad_patch=$(ECO_BAD_DIR)/$$fault.patch; \
	  log=$(ECO_BAD_DIR)/$$fault.log; \
	  if [ $$fault = fuzz ]; then \
	    sed -e '0,/^ .*ADDR_FREE_COUNT/s/ADDR_FREE_COUNT/ADDR_FREE_TOTAL/' eco/rev02_rtl.patch > $$bad_patch; \
	  else \
	    awk '/^@@ /{ split(substr($$2, 2), old, ","); split(substr($$3, 2), new, ","); \
	      $$2 = "-" (old[1] - 5) "," old[2]; $$3 = "+" (new[1] - 5) "," new[2] } { print }' \
	      eco/rev02_rtl.patch > $$bad_patch; \
	  fi; \
	  ! cmp -s eco/rev02_rtl.patch $$bad_patch || { echo "no $$fault fault planted"; exit 1; }; \
	  if $(MAKE) --no-print-directory eco-src ECO_DIR=$(ECO_BAD_DIR)/$$fault ECO_PATCHES=$$bad_patch \
	      > $$log 2>&1; then \
	    echo "the patched copy took the RTL patch with the $$fault fault"; exit 1; \
	  fi; \
	  grep -q "does not apply cleanly" $$log || { echo "the copy failed without refusing the patch"; tail -n 5 $$log; exit 1; }; \
	  echo "the patched copy refused the RTL patch with the $$fault fault: $$(grep -m1 '^Hunk' $$log)"; \
	done

# SYNTHESIS OF REVISION 02
# The netlist path is passed too, because the top Makefile exports NETLIST and the call would
# otherwise look for the revision 01 netlist.
eco-synth: $(ECO_DIR)/synth/synth.v

# The inner call builds the netlist by the synthesis rule itself, so this rule stands only in
# the outer one, or the two would call each other.
ifneq ($(BUILD_DIR),$(ECO_DIR))
$(ECO_DIR)/synth/synth.v: $(ECO_RTL_FILE_LIST) constraints/manghen_zns.sdc tools/synth.tcl
	$(MAKE) synth BUILD_DIR=$(ECO_DIR) NETLIST=$(ECO_DIR)/synth/synth.v RTL_FILE_LIST=$(ECO_RTL_FILE_LIST)
endif

# TESTBENCH OF REVISION 02
eco-bench: $(ECO_RTL_FILE_LIST)
	$(MAKE) bench BENCH_DIR=$(ECO_DIR)/tb RTL_FILE_LIST=$(ECO_RTL_FILE_LIST) BENCH_FILES="$(ECO_BENCH_FILES)"

# METAL-ONLY ECO
# The patch in eco/ is mapped onto the spare cells of revision 01's final database, the nets
# whose pins changed are routed again, and the result is written as revision 02's database,
# DEF, netlist and GDS.
ECO_PATCH ?= eco/rev02_gates.tcl

.PHONY: eco-layout eco-layers eco-layers-bad

eco-layout: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.odb: $(BUILD_DIR)/final.odb $(ECO_PATCH) flow/eco_metal.tcl flow/setup.tcl $(SDC_FILE)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "== eco_metal"
	@start=$$(date +%s); \
	BUILD_DIR=$(ECO_DIR) ECO_START=$(BUILD_DIR)/final.odb ECO_PATCH=$(ECO_PATCH) $(PNR_RUN) flow/eco_metal.tcl \
	  > $(ECO_DIR)/logs/eco_metal.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/eco_metal.log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log $(ECO_DIR)/logs/eco_metal.log"

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(ECO_DIR)/final.def flow/gds.py
	@echo "== eco gds"
	$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/final.def $@ > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }

# Layers whose wires or cuts differ between the two revisions, and the nets that changed.
eco-layers: $(ECO_DIR)/final.def $(BUILD_DIR)/final.def
	$(PYTHON) scripts/eco_layers.py $(BUILD_DIR)/final.def $(ECO_DIR)/final.def > $(ECO_DIR)/reports/eco_layers.rpt; \
	  status=$$?; cat $(ECO_DIR)/reports/eco_layers.rpt; exit $$status

# The comparison must fail on a copy of revision 02 with one spare tie-high cell moved by a site.
eco-layers-bad: $(ECO_DIR)/final.def $(BUILD_DIR)/final.def
	@mkdir -p $(OWN_DIR)/eco_layers
	@awk '/^COMPONENTS/ { inside = 1 } inside && !done && / spare_[0-9]+_tie_hi / && match($$0, /\( -?[0-9]+ /) { \
	  x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( -?[0-9]+ /, "( " (x + 54) " "); done = 1 } { print } \
	  END { if (!done) exit 1 }' $(ECO_DIR)/final.def > $(OWN_DIR)/eco_layers/moved.def \
	  || { echo "no tie-high cell to move"; exit 1; }
	@if $(PYTHON) scripts/eco_layers.py $(BUILD_DIR)/final.def $(OWN_DIR)/eco_layers/moved.def \
	    > $(OWN_DIR)/eco_layers/bad.log 2>&1; then \
	  echo "layer comparison passed a revision 02 with a moved cell"; exit 1; \
	fi
	@grep -q '^FAIL cells moved' $(OWN_DIR)/eco_layers/bad.log || { tail -n 5 $(OWN_DIR)/eco_layers/bad.log; exit 1; }
	@echo "layer comparison rejected the copy: $$(grep '^FAIL' $(OWN_DIR)/eco_layers/bad.log)"

# Close view of the register block with the spares that revision 02 uses (filled, outlined in
# black) and the wires of their nets coloured by layer, M2 blue to M7 cyan.
ECO_PICTURE_AREA ?= 122 0 182 52
ECO_PICTURE_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: picture-eco

picture-eco: $(ECO_DIR)/eco.png

$(ECO_DIR)/eco.png: $(ECO_DIR)/final.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py $< $@ $(ECO_PICTURE_AREA) 12 $(ECO_PICTURE_LEFS)
