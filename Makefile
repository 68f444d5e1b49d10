# ============================================================================
# Makefile : ccr build, test, flow and sign-off entry points
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: test model flow place signoff (see README)"

.PHONY: help
