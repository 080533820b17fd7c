# The budgeted ports in groups, as the views check and the port slack script time them
set port_groups {
    sample_inputs {smp_valid smp_first smp_data*}
    sample_ready {smp_ready}
    symbol_outputs {sym_valid sym_data* sym_user* sym_index*}
    symbol_ready {sym_ready}
    apb_inputs {apb_addr* apb_sel apb_enable apb_write apb_wdata*}
    apb_outputs {apb_rdata* apb_ready apb_slverr apb_irq}
}
