# Unit testbenches in poppy

.PHONY: units

units:
	bash tools/units.sh

# Bad copies of the RTL on the top bench, each caught by one of the RTL's assertions
.PHONY: assertion-cases

assertion-cases:
	bash tools/assertion_cases.sh
