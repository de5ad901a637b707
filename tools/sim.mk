# simulator commands, included by the Makefile

SIM_THREADS ?= 2
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_VERSION = poppy --version
