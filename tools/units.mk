# Unit testbenches in poppy

.PHONY: units

units:
	bash tools/units.sh
