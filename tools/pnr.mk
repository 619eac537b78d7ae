# placement and routing run in laypnr, pictures and the floorplan check in openroad,
# which reads the DEF because it cannot read laypnr's databases
PNR_THREADS ?= 8
PNR_CPUS ?= 7-14
PNR_VERSION := $(shell laypnr --version 2>&1)

PNR = taskset -c $(PNR_CPUS) laypnr -threads $(PNR_THREADS) -no_splash -exit
OPENROAD = taskset -c $(PNR_CPUS) openroad -threads $(PNR_THREADS) -no_splash -exit
VIEWER = QT_QPA_PLATFORM=offscreen $(OPENROAD)
