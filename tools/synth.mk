# Synthesis and equivalence check with gatesyn and eqcheck

BUILD ?= build
ROUND_UNITS ?= 1
SYNTH_THREADS ?= 4

TECH_DIR = $(BUILD)/tech
SYNTH_DIR = $(BUILD)/synth
EQCHECK_DIR = $(BUILD)/eqcheck
EQUIV_NETLIST ?= $(SYNTH_DIR)/oce_endpoint.v
# Parameters of the reference; empty elaborates the RTL defaults
EQUIV_PARAMETERS ?= -G ROUND_UNITS=$(ROUND_UNITS)

RTL_FILES = $(sort $(wildcard rtl/*.v))
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,RVT LVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(lastword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(KIT_LIB)/$(macro).lib)

comma := ,
# Timing repair in the layout adds SLVT cells, so the check of a layout netlist reads every flavour.
EQCHECK_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(lastword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(KIT_LIB)/$(macro).lib)
quoted_libs = $(subst ' ','$(comma) ',$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))

.PHONY: tech synth equiv

tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/tech.tcl: flow/tech_setup.tcl
	tclsh flow/tech_setup.tcl $(TECH_DIR)

synth: $(SYNTH_DIR)/oce_endpoint.v

$(SYNTH_DIR)/oce_endpoint.v: SHELL = /bin/bash
$(SYNTH_DIR)/oce_endpoint.v: $(RTL_FILES) constraints/oce_endpoint.sdc tools/synth.tcl $(TECH_DIR)/tech.tcl
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	set -o pipefail; gatesyn tools/synth.tcl $(BUILD) $(ROUND_UNITS) $(SYNTH_THREADS) $(SYNTH_LIBS) 2>&1 | tee $(SYNTH_DIR)/synth.log

# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder with
# its inputs one level down. The scan outputs are taken off both sides, because the chains are stitched in the
# layout, and tap, fill and decap cells, which have no Liberty view, are taken off a layout netlist.
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top oce_endpoint $(EQUIV_PARAMETERS) $(addprefix --lib ,$(EQCHECK_LIBS)) \
		--remove-port scan_out --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES)
	perl -0pe 's/(module\s+oce_endpoint\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s; s/\boutput\s*\[7:0\]\s*scan_out\s*;/wire [7:0] scan_out;/; s/^\s*(TAPCELL|FILLER|DECAP)\w*\s+[^;]*;\n//mg' \
		$(EQUIV_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e "s|LIBERTY_FILES|$(quoted_libs)|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml
