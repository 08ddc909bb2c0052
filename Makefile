# Harrisite-TAP build

BUILD := build
THREADS ?= 8

.PHONY: all
all: place

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
