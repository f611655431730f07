# Flow settings for the power scripts

# settings of the flow, and the libraries of its corners
flow_setting() {
  make -s --no-print-directory -f flow/config.mk --eval="show: ; @echo $1" show
}
export DESIGN_TOP=$(flow_setting '$(DESIGN_TOP)')
export TECH_LEF=$(flow_setting '$(TECH_LEF)')
export CELL_LEFS=$(flow_setting '$(CELL_LEFS)')
export MACRO_LEFS=$(flow_setting '$(MACRO_LEFS)')
export MACRO_LIBS=$(flow_setting '$(MACRO_LIBS)')
export RC_SETTINGS=$(flow_setting '$(RC_SETTINGS)')
export FUNC_SDC=$(flow_setting '$(FUNC_SDC)')
export TYPICAL_LIBS=$(flow_setting '$(call corner_libs,TT)')
export SLOW_LIBS=$(flow_setting '$(call corner_libs,SS)')
for file in $TECH_LEF $CELL_LEFS $MACRO_LEFS $MACRO_LIBS $RC_SETTINGS $FUNC_SDC $TYPICAL_LIBS $SLOW_LIBS; do
  [ -f "$file" ] || { echo "${tag:-power}: FAIL, $file is missing"; exit 1; }
done
