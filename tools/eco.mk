# SYNTHESIS OF THE ECO 1 TOP
# The top's synthesis rule of top.mk, run again on the patched copy with the same commands,
# settings and partition views, into build/eco1/synth. Only the build folder and the RTL list
# change, so the two netlists differ only by the patch.
ECO1_TOP_RTL = $(addprefix $(ECO1_SRC)/,$(bytom_rop_RTL))

.PHONY: synth-eco1

synth-eco1: $(ECO1_BUILD)/design.json
	$(MAKE) --no-print-directory TOP_BUILD=$(ECO1_BUILD) bytom_rop_RTL="$(ECO1_TOP_RTL)" \
	  $(ECO1_BUILD)/synth/bytom_rop.v
