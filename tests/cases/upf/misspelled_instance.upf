upf_version 2.1

# DOMAINS
create_power_domain PD_AON -include_scope
create_power_domain PD_W -elements {u_pipe_w}

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_W
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_W
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_W -ports VDD_W
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_W -function {power VDD_W} -function {ground VSS}

associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_W -handle PD_W.primary

# POWER STATES
add_power_state SS_AON -state ON {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_W -state ON {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_W -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# ISOLATION
# The clamps are the AND gates of u_w_clamp, instantiated in the RTL and placed in PD_AON, so the strategy
# names each gate with the PD_W output that it isolates and asks for no new cells. The -instance list is
# written by scripts/check_upf.py --write from the synthesized netlist.
# Clamps 129 and 130 take the tails of pipe W's two scan chains, which the flow connects at layout. PD_W
# has no port for them in the RTL or the synthesized netlist, so the strategy does not name them.
set_isolation iso_w_outputs -domain PD_W -applies_to outputs -clamp_value 0 \
  -isolation_signal u_pwr_ctrl/clamp_enable -isolation_sense high \
  -isolation_supply SS_AON -location parent \
  -instance {
    {u_w_clamp/g_clamp[0]/u_and u_pipe_w/ret_valid}
    {u_w_clamp/g_clamp[1]/u_and u_pipe_w/ret_word[0]}
    {u_w_clamp/g_clamp[2]/u_and u_pipe_w/ret_word[1]}
    {u_w_clamp/g_clamp[3]/u_and u_pipe_w/ret_word[2]}
    {u_w_clamp/g_clamp[4]/u_and u_pipe_w/ret_word[3]}
    {u_w_clamp/g_clamp[5]/u_and u_pipe_w/ret_word[4]}
    {u_w_clamp/g_clamp[6]/u_and u_pipe_w/ret_word[5]}
    {u_w_clamp/g_clamp[7]/u_and u_pipe_w/ret_word[6]}
    {u_w_clamp/g_clamp[8]/u_and u_pipe_w/ret_word[7]}
    {u_w_clamp/g_clamp[9]/u_and u_pipe_w/ret_word[8]}
    {u_w_clamp/g_clamp[10]/u_and u_pipe_w/ret_word[9]}
    {u_w_clamp/g_clamp[11]/u_and u_pipe_w/ret_word[10]}
    {u_w_clamp/g_clamp[12]/u_and u_pipe_w/ret_word[11]}
    {u_w_clamp/g_clamp[13]/u_and u_pipe_w/ret_word[12]}
    {u_w_clamp/g_clamp[14]/u_and u_pipe_w/ret_word[13]}
    {u_w_clamp/g_clamp[15]/u_and u_pipe_w/ret_word[14]}
    {u_w_clamp/g_clamp[16]/u_and u_pipe_w/ret_word[15]}
    {u_w_clamp/g_clmap[17]/u_and u_pipe_w/ret_word[16]}
    {u_w_clamp/g_clamp[18]/u_and u_pipe_w/ret_word[17]}
    {u_w_clamp/g_clamp[19]/u_and u_pipe_w/ret_word[18]}
    {u_w_clamp/g_clamp[20]/u_and u_pipe_w/ret_word[19]}
    {u_w_clamp/g_clamp[21]/u_and u_pipe_w/ret_word[20]}
    {u_w_clamp/g_clamp[22]/u_and u_pipe_w/ret_word[21]}
    {u_w_clamp/g_clamp[23]/u_and u_pipe_w/ret_word[22]}
    {u_w_clamp/g_clamp[24]/u_and u_pipe_w/ret_word[23]}
    {u_w_clamp/g_clamp[25]/u_and u_pipe_w/ret_word[24]}
    {u_w_clamp/g_clamp[26]/u_and u_pipe_w/ret_word[25]}
    {u_w_clamp/g_clamp[27]/u_and u_pipe_w/ret_word[26]}
    {u_w_clamp/g_clamp[28]/u_and u_pipe_w/ret_word[27]}
    {u_w_clamp/g_clamp[29]/u_and u_pipe_w/ret_word[28]}
    {u_w_clamp/g_clamp[30]/u_and u_pipe_w/ret_word[29]}
    {u_w_clamp/g_clamp[31]/u_and u_pipe_w/ret_word[30]}
    {u_w_clamp/g_clamp[32]/u_and u_pipe_w/ret_word[31]}
    {u_w_clamp/g_clamp[33]/u_and u_pipe_w/ret_word[32]}
    {u_w_clamp/g_clamp[34]/u_and u_pipe_w/ret_word[33]}
    {u_w_clamp/g_clamp[35]/u_and u_pipe_w/ret_word[34]}
    {u_w_clamp/g_clamp[36]/u_and u_pipe_w/ret_word[35]}
    {u_w_clamp/g_clamp[37]/u_and u_pipe_w/ret_word[36]}
    {u_w_clamp/g_clamp[38]/u_and u_pipe_w/ret_word[37]}
    {u_w_clamp/g_clamp[39]/u_and u_pipe_w/ret_word[38]}
    {u_w_clamp/g_clamp[40]/u_and u_pipe_w/ret_word[39]}
    {u_w_clamp/g_clamp[41]/u_and u_pipe_w/ret_word[40]}
    {u_w_clamp/g_clamp[42]/u_and u_pipe_w/ret_word[41]}
    {u_w_clamp/g_clamp[43]/u_and u_pipe_w/ret_word[42]}
    {u_w_clamp/g_clamp[44]/u_and u_pipe_w/ret_word[43]}
    {u_w_clamp/g_clamp[45]/u_and u_pipe_w/ret_word[44]}
    {u_w_clamp/g_clamp[46]/u_and u_pipe_w/ret_word[45]}
    {u_w_clamp/g_clamp[47]/u_and u_pipe_w/ret_word[46]}
    {u_w_clamp/g_clamp[48]/u_and u_pipe_w/ret_word[47]}
    {u_w_clamp/g_clamp[49]/u_and u_pipe_w/ret_word[48]}
    {u_w_clamp/g_clamp[50]/u_and u_pipe_w/ret_word[49]}
    {u_w_clamp/g_clamp[51]/u_and u_pipe_w/ret_word[50]}
    {u_w_clamp/g_clamp[52]/u_and u_pipe_w/ret_word[51]}
    {u_w_clamp/g_clamp[53]/u_and u_pipe_w/ret_word[52]}
    {u_w_clamp/g_clamp[54]/u_and u_pipe_w/ret_word[53]}
    {u_w_clamp/g_clamp[55]/u_and u_pipe_w/ret_word[54]}
    {u_w_clamp/g_clamp[56]/u_and u_pipe_w/ret_word[55]}
    {u_w_clamp/g_clamp[57]/u_and u_pipe_w/ret_word[56]}
    {u_w_clamp/g_clamp[58]/u_and u_pipe_w/ret_word[57]}
    {u_w_clamp/g_clamp[59]/u_and u_pipe_w/ret_word[58]}
    {u_w_clamp/g_clamp[60]/u_and u_pipe_w/ret_word[59]}
    {u_w_clamp/g_clamp[61]/u_and u_pipe_w/ret_word[60]}
    {u_w_clamp/g_clamp[62]/u_and u_pipe_w/ret_word[61]}
    {u_w_clamp/g_clamp[63]/u_and u_pipe_w/ret_word[62]}
    {u_w_clamp/g_clamp[64]/u_and u_pipe_w/ret_word[63]}
    {u_w_clamp/g_clamp[65]/u_and u_pipe_w/ret_word[64]}
    {u_w_clamp/g_clamp[66]/u_and u_pipe_w/ret_word[65]}
    {u_w_clamp/g_clamp[67]/u_and u_pipe_w/ret_word[66]}
    {u_w_clamp/g_clamp[68]/u_and u_pipe_w/ret_word[67]}
    {u_w_clamp/g_clamp[69]/u_and u_pipe_w/ret_word[68]}
    {u_w_clamp/g_clamp[70]/u_and u_pipe_w/ret_word[69]}
    {u_w_clamp/g_clamp[71]/u_and u_pipe_w/ret_word[70]}
    {u_w_clamp/g_clamp[72]/u_and u_pipe_w/ret_word[71]}
    {u_w_clamp/g_clamp[73]/u_and u_pipe_w/ret_word[72]}
    {u_w_clamp/g_clamp[74]/u_and u_pipe_w/ret_word[73]}
    {u_w_clamp/g_clamp[75]/u_and u_pipe_w/ret_word[74]}
    {u_w_clamp/g_clamp[76]/u_and u_pipe_w/ret_word[75]}
    {u_w_clamp/g_clamp[77]/u_and u_pipe_w/ret_word[76]}
    {u_w_clamp/g_clamp[78]/u_and u_pipe_w/ret_word[77]}
    {u_w_clamp/g_clamp[79]/u_and u_pipe_w/ret_word[78]}
    {u_w_clamp/g_clamp[80]/u_and u_pipe_w/ret_word[79]}
    {u_w_clamp/g_clamp[81]/u_and u_pipe_w/ret_word[80]}
    {u_w_clamp/g_clamp[82]/u_and u_pipe_w/ret_word[81]}
    {u_w_clamp/g_clamp[83]/u_and u_pipe_w/ret_word[82]}
    {u_w_clamp/g_clamp[84]/u_and u_pipe_w/ret_word[83]}
    {u_w_clamp/g_clamp[85]/u_and u_pipe_w/ret_word[84]}
    {u_w_clamp/g_clamp[86]/u_and u_pipe_w/ret_word[85]}
    {u_w_clamp/g_clamp[87]/u_and u_pipe_w/ret_word[86]}
    {u_w_clamp/g_clamp[88]/u_and u_pipe_w/ret_word[87]}
    {u_w_clamp/g_clamp[89]/u_and u_pipe_w/ret_word[88]}
    {u_w_clamp/g_clamp[90]/u_and u_pipe_w/ret_word[89]}
    {u_w_clamp/g_clamp[91]/u_and u_pipe_w/ret_word[90]}
    {u_w_clamp/g_clamp[92]/u_and u_pipe_w/ret_word[91]}
    {u_w_clamp/g_clamp[93]/u_and u_pipe_w/ret_word[92]}
    {u_w_clamp/g_clamp[94]/u_and u_pipe_w/ret_word[93]}
    {u_w_clamp/g_clamp[95]/u_and u_pipe_w/ret_word[94]}
    {u_w_clamp/g_clamp[96]/u_and u_pipe_w/ret_word[95]}
    {u_w_clamp/g_clamp[97]/u_and u_pipe_w/ret_word[96]}
    {u_w_clamp/g_clamp[98]/u_and u_pipe_w/ret_word[97]}
    {u_w_clamp/g_clamp[99]/u_and u_pipe_w/ret_word[98]}
    {u_w_clamp/g_clamp[100]/u_and u_pipe_w/ret_word[99]}
    {u_w_clamp/g_clamp[101]/u_and u_pipe_w/ret_word[100]}
    {u_w_clamp/g_clamp[102]/u_and u_pipe_w/ret_word[101]}
    {u_w_clamp/g_clamp[103]/u_and u_pipe_w/ret_word[102]}
    {u_w_clamp/g_clamp[104]/u_and u_pipe_w/ret_word[103]}
    {u_w_clamp/g_clamp[105]/u_and u_pipe_w/ret_word[104]}
    {u_w_clamp/g_clamp[106]/u_and u_pipe_w/ret_word[105]}
    {u_w_clamp/g_clamp[107]/u_and u_pipe_w/ret_word[106]}
    {u_w_clamp/g_clamp[108]/u_and u_pipe_w/ret_word[107]}
    {u_w_clamp/g_clamp[109]/u_and u_pipe_w/ret_word[108]}
    {u_w_clamp/g_clamp[110]/u_and u_pipe_w/ret_word[109]}
    {u_w_clamp/g_clamp[111]/u_and u_pipe_w/ret_word[110]}
    {u_w_clamp/g_clamp[112]/u_and u_pipe_w/ret_word[111]}
    {u_w_clamp/g_clamp[113]/u_and u_pipe_w/ret_word[112]}
    {u_w_clamp/g_clamp[114]/u_and u_pipe_w/ret_word[113]}
    {u_w_clamp/g_clamp[115]/u_and u_pipe_w/ret_word[114]}
    {u_w_clamp/g_clamp[116]/u_and u_pipe_w/ret_word[115]}
    {u_w_clamp/g_clamp[117]/u_and u_pipe_w/ret_word[116]}
    {u_w_clamp/g_clamp[118]/u_and u_pipe_w/ret_word[117]}
    {u_w_clamp/g_clamp[119]/u_and u_pipe_w/ret_word[118]}
    {u_w_clamp/g_clamp[120]/u_and u_pipe_w/ret_word[119]}
    {u_w_clamp/g_clamp[121]/u_and u_pipe_w/ret_word[120]}
    {u_w_clamp/g_clamp[122]/u_and u_pipe_w/ret_word[121]}
    {u_w_clamp/g_clamp[123]/u_and u_pipe_w/ret_word[122]}
    {u_w_clamp/g_clamp[124]/u_and u_pipe_w/ret_word[123]}
    {u_w_clamp/g_clamp[125]/u_and u_pipe_w/ret_word[124]}
    {u_w_clamp/g_clamp[126]/u_and u_pipe_w/ret_word[125]}
    {u_w_clamp/g_clamp[127]/u_and u_pipe_w/ret_word[126]}
    {u_w_clamp/g_clamp[128]/u_and u_pipe_w/ret_word[127]}
  }
