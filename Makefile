# Chives-GBE build. Each area keeps its rules in mk/; build products go to build/.
SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := build
THREADS ?= 8

.PHONY: all
all: help

.PHONY: help
help:
	@grep -h -E '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

-include mk/*.mk tools/*.mk
