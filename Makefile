# Martinique-MFE build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "targets: model sim bench synth place signoff ci (see mk/*.mk)"

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
