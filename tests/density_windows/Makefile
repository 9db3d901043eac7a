# Density window report on small generated layouts: make -C tests/density_windows

ROOT    := $(abspath ../..)
PYTHON  ?= python3
KLAYOUT ?= klayout

export KLAYOUT
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all

all:
	cd $(ROOT) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/density_windows
