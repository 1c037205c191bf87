# Spare-cell checks and lists

SPARE_REPORTS = build/spares
SPARE_FAULTS = $(SPARE_REPORTS)/faults
spare_def = $(or $(SPARE_DEF_$(1)),build/$(1)/final.def)

# Bound (um) on the Manhattan distance from any logic cell to the nearest spare
# of each type; none when empty
SPARE_MAX_UM_mrc_channel = 200
SPARE_MAX_UM_mrc_top = 200
# The spare types that each level must hold; the script's list of ten when empty
SPARE_DISTANCE_TYPES = sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 \
    sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1

# Record of the spare cells that a fix in metal has put to use, per level;
# none when empty
USED_SPARES_mrc_channel =
USED_SPARES_mrc_top =
used_spares = $(if $(USED_SPARES_$(1)),--used $(USED_SPARES_$(1)))

.PHONY: spare-distance spare-lists spare-distance-fault scan-spares-fault spare-used-fault scan-used-fault

# Distance from each logic cell to the nearest spare of each type, per level
spare-distance:
	@mkdir -p $(SPARE_REPORTS)
	@failed=0; $(foreach level,$(LEVELS),echo "spare distance: $(level) from $(call spare_def,$(level))"; \
	    python3 scripts/spare_distance.py --def $(call spare_def,$(level)) --lef $(CELL_LEF) \
	    $(if $(SPARE_DISTANCE_TYPES),--types $(SPARE_DISTANCE_TYPES)) \
	    $(if $(SPARE_MAX_UM_$(level)),--max-um $(SPARE_MAX_UM_$(level))) $(call used_spares,$(level)) \
	    --out $(SPARE_REPORTS)/$(level)_distance.tsv || failed=1;) exit $$failed

# The hand-off list of each level's spare cells
spare-lists:
	@mkdir -p $(SPARE_REPORTS)
	@failed=0; $(foreach level,$(LEVELS),python3 scripts/spare_list.py --def $(call spare_def,$(level)) \
	    --lef $(CELL_LEF) $(call used_spares,$(level)) --out $(SPARE_REPORTS)/$(level)_spares.tsv || failed=1;) exit $$failed

# The distance check must refuse the partition's DEF with every spare_* and
# rev_alt_* component removed
SPARE_FAULT_LEVEL = mrc_channel
SPARE_DISTANCE_FAULT = $(SPARE_FAULTS)/distance
spare_distance_fault_message = $(SPARE_FAULT_LEVEL) has no spare of type

# Drops the spare components (with any continuation lines) and lowers the count
strip_spares = awk 'function spare(name) { return name ~ /^(spare_|rev_alt_)/ } \
    NR == FNR { if (/^COMPONENTS /) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
                else if (inside && $$1 == "-" && spare($$2)) removed++; next } \
    /^COMPONENTS / { print "COMPONENTS " $$2 - removed " ;"; inside = 1; next } \
    /^END COMPONENTS/ { inside = 0 } \
    inside && $$1 == "-" { drop = spare($$2) } \
    inside && drop { next } \
    { print }' $(1) $(1)
count_spares = awk '/^COMPONENTS /, /^END COMPONENTS/' $(1) | grep -cE '^ *- (spare_|rev_alt_)'

spare-distance-fault:
	@rm -rf $(SPARE_DISTANCE_FAULT) && mkdir -p $(SPARE_DISTANCE_FAULT)
	@$(call strip_spares,$(call spare_def,$(SPARE_FAULT_LEVEL))) > $(SPARE_DISTANCE_FAULT)/final.def
	@echo "spare distance: $(call spare_def,$(SPARE_FAULT_LEVEL)) with its" \
	    "$$($(call count_spares,$(call spare_def,$(SPARE_FAULT_LEVEL)))) spare components removed"
	@test "$$($(call count_spares,$(SPARE_DISTANCE_FAULT)/final.def))" = 0 || \
	    { echo "spare distance: the copy still holds spare components"; exit 1; }
	@if python3 scripts/spare_distance.py --def $(SPARE_DISTANCE_FAULT)/final.def --lef $(CELL_LEF) \
	    $(if $(SPARE_DISTANCE_TYPES),--types $(SPARE_DISTANCE_TYPES)) \
	    > $(SPARE_DISTANCE_FAULT)/check.log 2>&1; then \
	    cat $(SPARE_DISTANCE_FAULT)/check.log; echo "spare distance: a DEF without spares passed"; exit 1; fi
	@grep -F "$(spare_distance_fault_message)" $(SPARE_DISTANCE_FAULT)/check.log || \
	    { cat $(SPARE_DISTANCE_FAULT)/check.log; echo "spare distance: failed without '$(spare_distance_fault_message)'"; exit 1; }
	@echo "spare distance: refused"

# The scan description must refuse the partition's netlist with a spare list
# that lacks one spare flop. The list comes from the final DEF less its first
# spare flop; while the netlist has no spare flop yet, a scratch copy gets two,
# of which the list names one.
SCAN_SPARES_FAULT = $(SPARE_FAULTS)/scan
SCAN_SPARES_NETLIST = $(PARTITION)/final.v
SCAN_SPARES_CHAINS = $(PARTITION)/$(SCAN_TABLE)
SCAN_SPARES_SDC = $(VIEWS)/mrc_channel_shift.sdc
SCAN_SPARES_TIE = spare_g990_lo
scan_spares_flop = sg13g2_sdfrbpq_1 $(1) (.Q(), .CLK($(SCAN_SPARES_TIE)), .RESET_B($(SCAN_SPARES_TIE)), \
    .SCD($(SCAN_SPARES_TIE)), .D($(SCAN_SPARES_TIE)), .SCE($(SCAN_SPARES_TIE)));
scan_spares_message = scan flops of mrc_channel are on no chain, the first

scan-spares-fault:
	@rm -rf $(SCAN_SPARES_FAULT) && mkdir -p $(SCAN_SPARES_FAULT)
	@if grep -qE '^ *sg13g2_sdfrbpq_1 \\?spare_' $(SCAN_SPARES_NETLIST); then \
	    cp $(SCAN_SPARES_NETLIST) $(SCAN_SPARES_FAULT)/mrc_channel.v; \
	    python3 scripts/spare_list.py --def $(call spare_def,mrc_channel) --lef $(CELL_LEF) $(call used_spares,mrc_channel) \
	        --out $(SCAN_SPARES_FAULT)/spares_all.tsv > $(SCAN_SPARES_FAULT)/list.log 2>&1 || \
	        { cat $(SCAN_SPARES_FAULT)/list.log; exit 1; }; \
	    dropped=$$(awk -F'\t' '$$2 == "sg13g2_sdfrbpq_1" { print $$1; exit }' $(SCAN_SPARES_FAULT)/spares_all.tsv); \
	    test -n "$$dropped" || { echo "scan spares: the spare list has no spare flop"; exit 1; }; \
	    list=$(SCAN_SPARES_FAULT)/spares.tsv; \
	    awk -F'\t' -v dropped="$$dropped" '$$1 != dropped' $(SCAN_SPARES_FAULT)/spares_all.tsv > $$list; \
	else \
	    dropped=spare_g990_1; \
	    printf ' wire %s;\n %s\n %s\n %s\n' $(SCAN_SPARES_TIE) 'sg13g2_tielo spare_g990_tielo (.L_LO($(SCAN_SPARES_TIE)));' \
	        '$(call scan_spares_flop,spare_g990_0)' '$(call scan_spares_flop,spare_g990_1)' > $(SCAN_SPARES_FAULT)/added.v; \
	    awk -v added=$(SCAN_SPARES_FAULT)/added.v '/^endmodule/ && !done { while ((getline line < added) > 0) print line; \
	        done = 1 } { print }' $(SCAN_SPARES_NETLIST) > $(SCAN_SPARES_FAULT)/mrc_channel.v; \
	    list=$(SCAN_SPARES_FAULT)/spares.txt; \
	    echo spare_g990_0 > $$list; \
	    echo "scan spares: $(SCAN_SPARES_NETLIST) has no spare flop, the copy has spare_g990_0 and spare_g990_1"; \
	fi; \
	echo "scan spares: a spare list without the spare flop $$dropped"; \
	if python3 scripts/scan_description.py --level mrc_channel --netlist $(SCAN_SPARES_FAULT)/mrc_channel.v \
	    --chains $(SCAN_SPARES_CHAINS) $(SCAN_LEFS:%=--lef %) --sdc $(SCAN_SPARES_SDC) \
	    --spares $$list $(call used_spares,mrc_channel) --out $(SCAN_SPARES_FAULT)/out > $(SCAN_SPARES_FAULT)/check.log 2>&1; then \
	    cat $(SCAN_SPARES_FAULT)/check.log; echo "scan spares: the list without $$dropped passed"; exit 1; fi; \
	grep -F "$(scan_spares_message) $$dropped" $(SCAN_SPARES_FAULT)/check.log || \
	    { cat $(SCAN_SPARES_FAULT)/check.log; echo "scan spares: failed without '$(scan_spares_message) $$dropped'"; exit 1; }
	@echo "scan spares: refused"

# The spare list and the spare distance must refuse a record of used spares
# that names a cell missing from the partition's DEF, and one that gives a
# spare inverter another master
SPARE_USED_FAULT = $(SPARE_FAULTS)/used
SPARE_USED_CASES = missing master
spare_used_header = printf 'instance\tmaster\tterm\tregister\tpolarity\treset\n'
first_spare_inverter = awk '/^COMPONENTS /, /^END COMPONENTS/' $(call spare_def,mrc_channel) | \
    awk '$$1 == "-" && $$2 ~ /^spare_g/ && $$3 == "sg13g2_inv_2" { print $$2; exit }'
spare_used_record_missing = printf 'spare_g999_9\tsg13g2_sdfrbpq_1\tflag\tu_nco.phase[5]\tsame\t0\n'
spare_used_record_master = printf '%s\tsg13g2_nand2_1\tclear\t-\t-\t-\n' "$$($(first_spare_inverter))"
spare_used_message_missing = spare_g999_9 is not in the DEF
spare_used_message_master = is sg13g2_inv_2 in the DEF, sg13g2_nand2_1 in the record

spare-used-fault:
	@rm -rf $(SPARE_USED_FAULT) && mkdir -p $(SPARE_USED_FAULT)
	@for case in $(SPARE_USED_CASES); do \
	    record=$(SPARE_USED_FAULT)/$$case.tsv; \
	    case $$case in \
	        missing) { $(spare_used_header); $(spare_used_record_missing); } > $$record; \
	            message="$(spare_used_message_missing)";; \
	        master) { $(spare_used_header); $(spare_used_record_master); } > $$record; \
	            message="$(spare_used_message_master)";; \
	    esac; \
	    test "$$(grep -c . $$record)" = 2 || { echo "spare used: the $$case record is incomplete"; exit 1; }; \
	    echo "spare used: a record with '$$(tail -1 $$record | tr '\t' ' ')'"; \
	    for script in spare_list spare_distance; do \
	        log=$(SPARE_USED_FAULT)/$$case.$$script.log; \
	        if python3 scripts/$$script.py --def $(call spare_def,mrc_channel) --lef $(CELL_LEF) --used $$record \
	            --out $(SPARE_USED_FAULT)/$$case.$$script.tsv > $$log 2>&1; then \
	            cat $$log; echo "spare used: $$script passed the $$case record"; exit 1; fi; \
	        grep -F "$$message" $$log || { cat $$log; echo "spare used: $$script failed without '$$message'"; exit 1; }; \
	    done; \
	done
	@echo "spare used: refused"

# The scan description must refuse a record of used spares that names a
# spare flop on no chain. The partition's first free spare flop is named.
SCAN_USED_FAULT = $(SPARE_FAULTS)/scan_used
scan_used_message = on no chain of mrc_channel:

scan-used-fault:
	@rm -rf $(SCAN_USED_FAULT) && mkdir -p $(SCAN_USED_FAULT)
	@python3 scripts/spare_list.py --def $(call spare_def,mrc_channel) --lef $(CELL_LEF) $(call used_spares,mrc_channel) \
	    --out $(SCAN_USED_FAULT)/spares.tsv > $(SCAN_USED_FAULT)/list.log 2>&1 || { cat $(SCAN_USED_FAULT)/list.log; exit 1; }
	@flop=$$(awk -F'\t' '$$2 == "sg13g2_sdfrbpq_1" && $$9 == "-" { print $$1; exit }' $(SCAN_USED_FAULT)/spares.tsv); \
	test -n "$$flop" || { echo "scan used: the spare list has no free spare flop"; exit 1; }; \
	{ $(spare_used_header); printf '%s\tsg13g2_sdfrbpq_1\tflag\tu_nco.phase[5]\tsame\t0\n' $$flop; } \
	    > $(SCAN_USED_FAULT)/used.tsv; \
	echo "scan used: a record that puts the spare flop $$flop to use"; \
	if python3 scripts/scan_description.py --level mrc_channel --netlist $(SCAN_SPARES_NETLIST) \
	    --chains $(SCAN_SPARES_CHAINS) $(SCAN_LEFS:%=--lef %) --sdc $(SCAN_SPARES_SDC) \
	    --spares $(SCAN_USED_FAULT)/spares.tsv --used $(SCAN_USED_FAULT)/used.tsv --out $(SCAN_USED_FAULT)/out \
	    > $(SCAN_USED_FAULT)/check.log 2>&1; then \
	    cat $(SCAN_USED_FAULT)/check.log; echo "scan used: the unstitched $$flop passed"; exit 1; fi; \
	grep -F "$(scan_used_message) $$flop" $(SCAN_USED_FAULT)/check.log || \
	    { cat $(SCAN_USED_FAULT)/check.log; echo "scan used: failed without '$(scan_used_message) $$flop'"; exit 1; }
	@echo "scan used: refused"
