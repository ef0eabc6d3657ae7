# Mollendo-STQ build

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all ci bench signoff model clean

all: slice-place top-place

# flow stages
include flow/flow.mk

# protocol models, outside CI
-include formal/Makefile.mk
