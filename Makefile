# ============================================================================
# Makefile : project build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
export TMPDIR := /tmp
BUILD        := build

.PHONY: all help
all: help

help:
	@echo "make test        lint, unit and testbench runs used by CI"
	@echo "make model       protocol model checks (outside CI)"
	@echo "make release     full-size runs (outside CI)"

-include mk/*.mk
