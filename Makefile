# Loire-GCU build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build

.PHONY: all
all: lib

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
