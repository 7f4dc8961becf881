# ADC FORMAT ECO
# The patches in eco/ change the chip's RTL, bench, cases and model. They are applied to a copy of
# those folders under build/, so that the frozen files still rebuild release 1.2's routed chip,
# which is the start of the ECO. The patched RTL is synthesized with the chip's own settings.
ADC_FORMAT_COPY = $(REPO)/build/adc_format
ADC_FORMAT_PATCHES = $(sort $(wildcard eco/*.patch))
ADC_FORMAT_NEW_RTL = rtl/adc_format.sv
ADC_FORMAT_RTL = $(addprefix $(ADC_FORMAT_COPY)/,$(sort $(GIRESUN_RX_RTL) $(ADC_FORMAT_NEW_RTL)))
ADC_FORMAT_DIR = $(BUILD)/giresun_rx/adc_format
ADC_FORMAT_SYNTH = $(ADC_FORMAT_DIR)/synth/giresun_rx.v

# The copy is remade whole each time; the stages after it compare content, not dates.
.PHONY: adc-format-copy adc-format-synth
adc-format-copy:
	rm -rf $(ADC_FORMAT_COPY)
	mkdir -p $(ADC_FORMAT_COPY)
	cp -r rtl tb tests model design.json $(ADC_FORMAT_COPY)/
	for patch in $(ADC_FORMAT_PATCHES); do patch -s -p1 -d $(ADC_FORMAT_COPY) < $$patch; done

adc-format-synth: adc-format-copy giresun_rx-synth
	mkdir -p $(ADC_FORMAT_DIR)
	$(STAMP) --key $(ADC_FORMAT_DIR)/stamps/synth.json $(foreach f,$(ADC_FORMAT_RTL) $(GIRESUN_RX_SDC) $(GIRESUN_RX_SYNTH_LIBS),--input $(f)) \
	  --input $(TOOLS_DIR)/synth.tcl $(call settings,giresun_rx,SYNTHESIS) --output $(ADC_FORMAT_SYNTH) -- \
	  $(call synthesize,giresun_rx,$(ADC_FORMAT_RTL),$(GIRESUN_RX_SDC),$(GIRESUN_RX_SYNTH_LIBS),$(GIRESUN_RX_LEFS),$(GIRESUN_RX_BOXES),$(ADC_FORMAT_DIR)/synth)
