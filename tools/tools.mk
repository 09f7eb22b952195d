# Synthesis: gatesyn
define synthesize
gatesyn tools/synth.tcl > $(1) 2>&1
endef

# Layout: laypnr, which runs the OpenROAD scripts in flow/
define layout
laypnr -no_splash -exit -threads $(NUM) $(1) > $(2) 2>&1
endef

# Pictures: OpenROAD, since laypnr draws none
define picture
QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(NUM) $(1) > $(2) 2>&1
endef

define tool_versions
gatesyn --version; laypnr -version; openroad -version
endef
