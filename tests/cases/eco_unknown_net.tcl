# A change list that connects an added cell to a net that nothing makes
set eco_changes {
    {add eco_test_gate sg13g2_and2_1 u_regfile.acknowledge_toggle$_DFFE_PN0P_}
    {connect eco_test_gate A eco_missing_net}
}
