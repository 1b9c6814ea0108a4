EQUIV_TOP := lane_tile
EQUIV_JOBS := $(EQUIV_TOP)_routed $(EQUIV_TOP)_registers

# fill, tap and decap cells have no logic and no connected pin, and are taken out of the netlist copy
# so that the proof can refuse every cell that it would otherwise have to drop
EQUIV_PHYSICAL_CELLS := FILLER|DECAP|TAPCELL

equiv_sources = $(shell sed -e 's|//.*||' -e '/^\s*+/d' $(1))
equiv_tree = $(dir $(patsubst %/,%,$(dir $(1))))

# a file list inside a copied tree (build/eco/src/rtl/lane_tile.f) names its sources from the checkout,
# so it would read the frozen RTL and not the copy beside it, and it is refused
equiv_foreign_sources = $(strip $(if $(filter-out ./,$(call equiv_tree,$(1))),$(foreach source,$(call equiv_sources,$(1)),$(if \
	$(wildcard $(call equiv_tree,$(1))$(source)),$(source)))))

# $(call netlist_equivalence,TARGET,PREFIX) proves PREFIX_NETLIST equal to the RTL of PREFIX_FILELIST in
# PREFIX_DIR and writes PREFIX_REPORT; PREFIX_HINTS is the stages folder of the netlist's synthesis or
# empty, and PREFIX_AFTER is the target that writes the netlist, if any
define netlist_equivalence
$(call equiv_key,$(2)): FORCE | $($(2)_AFTER) $($(2)_FILELIST)
	@$$(PYTHON) scripts/flow/stamp.py $$@ $($(2)_NETLIST) $($(2)_FILELIST) $$(call equiv_sources,$($(2)_FILELIST)) \
		$$(if $($(2)_HINTS),$$(sort $$(shell find $($(2)_HINTS) -type f))) \
		$$(foreach job,$(EQUIV_JOBS),$$(call equivalence_job,$$(job))) scripts/flow/drop_ports.py mk/equiv.mk

$($(2)_REPORT): $(call equiv_key,$(2))
	$$(if $$(call equiv_foreign_sources,$($(2)_FILELIST)),@echo "$($(2)_FILELIST) takes" \
		$$(call equiv_foreign_sources,$($(2)_FILELIST)) "from the checkout and not from its own tree"; exit 1)
	rm -rf $($(2)_DIR) && mkdir -p $($(2)_DIR)/in $$(@D)
	$$(call write_reference,$(EQUIV_TOP),$($(2)_FILELIST),scan_out,$($(2)_DIR)/in/reference.v,$($(2)_DIR)/reference.log) \
		|| { tail -20 $($(2)_DIR)/reference.log; exit 1; }
	$$(PYTHON) scripts/flow/drop_ports.py $($(2)_NETLIST) $($(2)_DIR)/netlist.v --port scan_out
	grep -v -E '^\s*($(EQUIV_PHYSICAL_CELLS))\S* \S+ \(\);$$$$' $($(2)_DIR)/netlist.v > $($(2)_DIR)/in/netlist.v
	$(if $($(2)_HINTS),cp -r $($(2)_HINTS) $($(2)_DIR)/in/stages)

	$$(call equivalence_run,$(EQUIV_TOP)_routed,$($(2)_DIR),$(if $($(2)_HINTS),['in/stages'],[]))
	$$(call equivalence_run,$(EQUIV_TOP)_registers,$($(2)_DIR),$(if $($(2)_HINTS),['in/stages'],[]))
	{ echo "netlist $($(2)_NETLIST)"; echo "RTL $($(2)_FILELIST)"; echo "hints $(or $($(2)_HINTS),none)"; \
		echo "physical cells removed $$$$(grep -c -E '^\s*($(EQUIV_PHYSICAL_CELLS))\S* \S+ \(\);$$$$' $($(2)_DIR)/netlist.v)"; } > $($(2)_DIR)/result.rpt
	$$(foreach job,$(EQUIV_JOBS),{ $$(call equivalence_result,$$(job),$($(2)_DIR)); } >> $($(2)_DIR)/result.rpt || status=1;) \
		cat $($(2)_DIR)/result.rpt; test -z "$$$$status"
	cp $($(2)_DIR)/result.rpt $$@

$(1): $($(2)_REPORT)
.PHONY: $(1)
endef

equiv_key = $(dir $($(1)_DIR))keys/$(notdir $($(1)_DIR)).key

# the signed-off tile; this file is read before mk/lane_tile.mk, so the paths are written out
TILE_EQUIV_ROUTED_NETLIST ?= build/lane_tile/12_finish.v
TILE_EQUIV_ROUTED_FILELIST ?= rtl/lane_tile.f
TILE_EQUIV_ROUTED_HINTS ?= build/lane_tile/synth/stages
TILE_EQUIV_ROUTED_DIR ?= build/lane_tile/equiv_routed
TILE_EQUIV_ROUTED_REPORT ?= build/lane_tile/reports/equiv_routed.rpt
TILE_EQUIV_ROUTED_AFTER ?= build/lane_tile/12_finish.odb

$(eval $(call netlist_equivalence,tile-equiv-routed,TILE_EQUIV_ROUTED))

# planted fault: the next state of one LMS sign counter bit inverted in a copy of the routed netlist,
# which both jobs must find as a difference (exit status 1, not a refusal or a time-out)
EQUIV_FAULT_REGISTER ?= u_lms_adapt.count[2][3]
TILE_EQUIV_FAULT_NETLIST ?= build/lane_tile/equiv_fault.v
TILE_EQUIV_FAULT_FILELIST ?= $(TILE_EQUIV_ROUTED_FILELIST)
TILE_EQUIV_FAULT_HINTS ?= $(TILE_EQUIV_ROUTED_HINTS)
TILE_EQUIV_FAULT_DIR ?= build/lane_tile/equiv_fault
TILE_EQUIV_FAULT_REPORT ?= build/lane_tile/reports/equiv_fault.rpt
TILE_EQUIV_FAULT_AFTER :=

$(eval $(call netlist_equivalence,tile-equiv-fault-run,TILE_EQUIV_FAULT))

equiv_fault_pattern = \\$(subst .,\.,$(subst [,\[,$(subst ],\],$(EQUIV_FAULT_REGISTER))))[$$ ]

tile-equiv-fault: | $(TILE_EQUIV_ROUTED_AFTER)
	net=$$(sed -n '/$(equiv_fault_pattern)/,/;/s/.*\.D(\([^)]*\)).*/\1/p' $(TILE_EQUIV_ROUTED_NETLIST)); \
	test -n "$$net" || { echo "no register $(EQUIV_FAULT_REGISTER) in $(TILE_EQUIV_ROUTED_NETLIST)"; exit 1; }; \
	sed -e '/$(equiv_fault_pattern)/,/;/s/\.D('"$$net"')/.D('"$$net"'_fault)/' \
		-e '/^ *wire '"$$net"';/a\ wire '"$$net"'_fault;' \
		-e '/^endmodule/i\ INVx1_ASAP7_75t_R equiv_fault (.A('"$$net"'), .Y('"$$net"'_fault));' \
		$(TILE_EQUIV_ROUTED_NETLIST) > $(TILE_EQUIV_FAULT_NETLIST)
	test "$$(diff $(TILE_EQUIV_ROUTED_NETLIST) $(TILE_EQUIV_FAULT_NETLIST) | grep -c '^[<>]')" = 4
	! $(MAKE) --no-print-directory tile-equiv-fault-run
	for job in $(EQUIV_JOBS); do test "$$(cat $(TILE_EQUIV_FAULT_DIR)/$$job.status)" = $(EQUIVALENCE_DIFFERS) || exit 1; done
	@echo "the fault in $(EQUIV_FAULT_REGISTER) was found by $(EQUIV_JOBS)"

.PHONY: tile-equiv-fault

# make signoff proves the routed 1.0 netlist in full, the compare points that the sign-off rtl
# check leaves to random cycles included, and sees both proofs find the planted fault
SIGNOFF_TARGETS += tile-equiv-routed tile-equiv-fault

# the tile of release 1.1 against the patched RTL; the change's own synthesis is no hint
# for the routed netlist, which keeps the 1.0 logic around the patch, so none is given
ECO_EQUIV_NETLIST ?= build/lane_tile_eco/final.v
ECO_EQUIV_FILELIST ?= build/eco/lane_tile.f
ECO_EQUIV_HINTS :=
ECO_EQUIV_DIR ?= build/lane_tile_eco/equiv
ECO_EQUIV_REPORT ?= build/lane_tile_eco/reports/equiv.rpt
ECO_EQUIV_AFTER ?= build/lane_tile_eco/final.odb

$(eval $(call netlist_equivalence,eco-equiv,ECO_EQUIV))
