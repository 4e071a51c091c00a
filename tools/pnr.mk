# place and route with laypnr, which takes OpenROAD's commands
PNR_RUN = laypnr -threads $(FLOW_THREADS) -no_splash -exit

# the ECO stage's repair trades area for slack at the router's own price, which stopped it 16 ps short of a clock-gate
# enable that sign-off reads late (run top 28); this hook lets it spend more area there
export FLOW_ECO_HOOK = tools/pnr_eco.tcl
