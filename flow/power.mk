# Power table

POWER = $(BACKEND)/power
POWER_BEFORE = runs/power/release-1.3.tsv
POWER_LEVELS = $(foreach level,$(LEVELS),--signoff $(level)=build/signoff/$(level))

.PHONY: power-table power-table-fault power-summary

# Each level by group of cells, from both sign-off runs, against release 1.3
power-table:
	@mkdir -p $(POWER)
	python3 scripts/power_table.py $(CLOCK_NETWORK_ARGS) $(POWER_LEVELS) \
	    --run "the sign-off runs in build/signoff at commit $$(git rev-parse --short HEAD)" \
	    --summary $(POWER)/summary.tsv --before $(POWER_BEFORE) --labels 1.3,2.0 --table $(POWER)/table.txt

# Write the committed summary of release 1.3 from the build folder of a run
# of that release, which POWER_RUN names for the summary's first line
power-summary:
	@test -n "$(RELEASE_BUILD)" && test -n "$(POWER_RUN)" || { echo "power table: give RELEASE_BUILD=FOLDER and POWER_RUN=TEXT"; exit 1; }
	@mkdir -p $(dir $(POWER_BEFORE))
	python3 scripts/power_table.py $(foreach level,$(LEVELS),--netlist $(RELEASE_BUILD)/$(level)/final.v \
	    --signoff $(level)=$(RELEASE_BUILD)/signoff/$(level)) $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEF)) \
	    --run "$(POWER_RUN)" --summary $(POWER_BEFORE)

# A partition report without one SRAM must no longer add up to sign-off's figure
power-table-fault:
	@rm -rf $(POWER)/fault && mkdir -p $(POWER)/fault/mrc_channel/power
	@cp build/signoff/mrc_channel/report.json $(POWER)/fault/mrc_channel/
	@awk -F '\t' '!done && $$2 ~ /^RM_IHPSG13_/ { done = 1; next } { print } END { exit !done }' \
	    build/signoff/mrc_channel/power/instances.tsv > $(POWER)/fault/mrc_channel/power/instances.tsv \
	    || { echo "power table: no SRAM in the partition's power report"; exit 1; }
	@echo "power table: the partition's power report without one SRAM"
	@if python3 scripts/power_table.py $(CLOCK_NETWORK_ARGS) --signoff mrc_channel=$(POWER)/fault/mrc_channel \
	    --signoff mrc_top=build/signoff/mrc_top --run "a faulty copy" --summary $(POWER)/fault/summary.tsv \
	    > $(POWER)/fault/power_table.log; then echo "power table: the missing SRAM passed"; exit 1; fi
	@grep "add up to" $(POWER)/fault/power_table.log
