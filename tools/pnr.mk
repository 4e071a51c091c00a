# place and route with laypnr, which takes OpenROAD's commands
PNR_RUN = laypnr -threads $(FLOW_THREADS) -no_splash -exit
