# floorplan to the final views run in laypnr; pictures, the floorplan check, the feed
# points and the clock reports run in openroad, which reads the DEF because it cannot
# read laypnr's databases
PNR_THREADS ?= 8
PNR_CPUS ?= 7-14
PNR_VERSION := $(shell laypnr --version 2>&1)

PNR = taskset -c $(PNR_CPUS) laypnr -threads $(PNR_THREADS) -no_splash -exit
OPENROAD = taskset -c $(PNR_CPUS) openroad -threads $(PNR_THREADS) -no_splash -exit
VIEWER = QT_QPA_PLATFORM=offscreen $(OPENROAD)
CLOCK_REPORT = taskset -c $(PNR_CPUS) openroad -threads 1 -no_splash -exit flow/clock_report.tcl
CLOCK_TREE_REPORT = taskset -c $(PNR_CPUS) openroad -threads 1 -no_splash -exit flow/clock_tree_report.tcl

# hand-off views, one session a mode and corner, several side by side
VIEWS_PNR = laypnr -threads 1 -no_splash -exit
