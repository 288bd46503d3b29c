# ============================================================================
# servo_restart.changes  -  servo restart bit and revision 0xC043
# ============================================================================

# One change a line. 'reg:NAME' is the cell of an RTL register, '@GROUP.CELL'
# a cell of a chosen spare group, and '$NAME' a net or cell found by a query
# on the base netlist. scripts/eco/resolve.py turns the list into the plain
# list that the metal-only stage applies.

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# The unused group whose flop is nearest the centre of the registers that its
# logic reads or feeds
# registers that its logic reads or feeds, the output beat's group first since
# its paths start at the packet port
group beat    near reg:u_formatter.pkt_out_data[0] reg:u_formatter.pkt_out_data[2]
group pending near reg:u_epoch.servo_clear reg:u_servo.updated reg:u_epoch.servo_applied
group report  near reg:u_epoch.servo_applied reg:u_formatter.pkt_out_data[2]

# ----------------------------------------------------------------------------
# Nets read
# ----------------------------------------------------------------------------
# A function query takes the net nearest the group whose value equals the
# expression over the named registers and ports for every value of the rest.
find clear           pin reg:u_epoch.servo_clear Q
find updated         pin reg:u_servo.updated Q
find capture_n       function "!(u_epoch.state == 11 & u_servo.done)" near @pending.flop room 2
find start           function "u_epoch.state == 1" near @report.flop
find status_load     function "u_formatter.state == 1 & u_formatter.section == 0 & u_formatter.index == 1 & (!u_formatter.pkt_out_valid | pkt_out_ready)" near @beat.aoi21
find response_load_n function "!(u_formatter.state == 2 & (!u_formatter.pkt_out_valid | pkt_out_ready))" near @beat.nor2
find id_select_n     function "!(u_parser.read_address == 0)" near @beat.nor2
find status_bit      pin reg:u_formatter.pkt_out_data[2] D
find id_bit          pin reg:u_formatter.pkt_out_data[0] D

# Clock, reset and scan enable of the core domain, with room for both flops
find clock           leaf core_clk near @pending.flop room 2
find reset           reset like reg:u_epoch.servo_applied near @pending.flop room 2
find scan_enable     scan_enable like reg:u_epoch.servo_applied near @pending.flop room 2
find scan_next       scan_load on $clock
find scan_in         pin $scan_next SCD

# ----------------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------------
net eco_updated_n
net eco_restart_pending
net eco_restart_pending_n
net eco_restart_hold
net eco_restart_pending_d
net eco_restart_select
net eco_restart_select_n
net eco_restarted
net eco_restarted_d
net eco_restarted_late
net eco_restarted_later
net eco_restarted_latest
net eco_status_bit_n
net eco_status_bit_d
net eco_id_select
net eco_id_select_n
net eco_id_select_late
net eco_id_bit_d

# ----------------------------------------------------------------------------
# Pending flag, stored inverted so that it resets to pending
# ----------------------------------------------------------------------------
disconnect @pending.flop CLK
connect    @pending.flop CLK     $clock
disconnect @pending.flop RESET_B
connect    @pending.flop RESET_B $reset
disconnect @pending.flop D
connect    @pending.flop D       eco_restart_pending_d
connect    @pending.flop Q       eco_restart_pending_n

disconnect @pending.inv0 A
connect    @pending.inv0 A $updated
connect    @pending.inv0 Y eco_updated_n

disconnect @pending.inv1 A
connect    @pending.inv1 A eco_restart_pending_n
connect    @pending.inv1 Y eco_restart_pending

# Hold low unless an update ends it: !((capture_n | updated_n) & pending)
disconnect @pending.oai21 A1
connect    @pending.oai21 A1 $capture_n
disconnect @pending.oai21 A2
connect    @pending.oai21 A2 eco_updated_n
disconnect @pending.oai21 B1
connect    @pending.oai21 B1 eco_restart_pending
connect    @pending.oai21 Y  eco_restart_hold

# A clear wins, through the mux's A1 tied low
disconnect @pending.mux2 A0
connect    @pending.mux2 A0 eco_restart_hold
disconnect @pending.mux2 S
connect    @pending.mux2 S  $clear
connect    @pending.mux2 X  eco_restart_pending_d

# ----------------------------------------------------------------------------
# Reported bit
# ----------------------------------------------------------------------------
disconnect @report.flop CLK
connect    @report.flop CLK     $clock
disconnect @report.flop RESET_B
connect    @report.flop RESET_B $reset
disconnect @report.flop D
connect    @report.flop D       eco_restarted_d
connect    @report.flop Q       eco_restarted

disconnect @report.mux2 A0
connect    @report.mux2 A0 eco_restart_pending
disconnect @report.mux2 A1
connect    @report.mux2 A1 eco_restarted
disconnect @report.mux2 S
connect    @report.mux2 S  $capture_n
connect    @report.mux2 X  eco_restart_select

disconnect @report.inv0 A
connect    @report.inv0 A eco_restart_select
connect    @report.inv0 Y eco_restart_select_n

# Zero at the epoch's start
disconnect @report.nor2 A
connect    @report.nor2 A $start
disconnect @report.nor2 B
connect    @report.nor2 B eco_restart_select_n
connect    @report.nor2 Y eco_restarted_d

# ----------------------------------------------------------------------------
# Status beat bit 2, taken only at the beat's load into the output register
# ----------------------------------------------------------------------------
# The output register's clock comes about 0.56 ns after the free leaf at the
# fast corner, so three buffers delay the reported bit to hold there.
disconnect @report.buf A
connect    @report.buf A eco_restarted
connect    @report.buf X eco_restarted_late
disconnect @pending.buf A
connect    @pending.buf A eco_restarted_late
connect    @pending.buf X eco_restarted_later
disconnect @beat.buf A
connect    @beat.buf A eco_restarted_later
connect    @beat.buf X eco_restarted_latest

disconnect @beat.aoi21 A1
connect    @beat.aoi21 A1 $status_load
disconnect @beat.aoi21 A2
connect    @beat.aoi21 A2 eco_restarted_latest
disconnect @beat.aoi21 B1
connect    @beat.aoi21 B1 $status_bit
connect    @beat.aoi21 Y  eco_status_bit_n

disconnect @beat.inv0 A
connect    @beat.inv0 A eco_status_bit_n
connect    @beat.inv0 Y eco_status_bit_d

disconnect reg:u_formatter.pkt_out_data[2] D
connect    reg:u_formatter.pkt_out_data[2] D eco_status_bit_d

# ----------------------------------------------------------------------------
# Identification bit 0 in a response to address 0x00
# ----------------------------------------------------------------------------
disconnect @beat.nor2 A
connect    @beat.nor2 A $response_load_n
disconnect @beat.nor2 B
connect    @beat.nor2 B $id_select_n
connect    @beat.nor2 Y eco_id_select

# The address decode is early against the late output clock, so an inverter
# pair through the next group delays the select to hold
disconnect @beat.inv1 A
connect    @beat.inv1 A eco_id_select
connect    @beat.inv1 Y eco_id_select_n
disconnect @pending.nand2 A
connect    @pending.nand2 A eco_id_select_n
connect    @pending.nand2 Y eco_id_select_late

# A1 goes to the group's high tie, so the selected beat reads 1
disconnect @beat.mux2 A0
connect    @beat.mux2 A0 $id_bit
disconnect @beat.mux2 A1
connect    @beat.mux2 A1 @beat.high
disconnect @beat.mux2 S
connect    @beat.mux2 S  eco_id_select_late
connect    @beat.mux2 X  eco_id_bit_d

disconnect reg:u_formatter.pkt_out_data[0] D
connect    reg:u_formatter.pkt_out_data[0] D eco_id_bit_d

# ----------------------------------------------------------------------------
# Scan: both flops join the chain ahead of the next flop on their leaf
# ----------------------------------------------------------------------------
disconnect @pending.flop SCE
connect    @pending.flop SCE $scan_enable
disconnect @report.flop SCE
connect    @report.flop SCE $scan_enable

disconnect $scan_next    SCD
disconnect @pending.flop SCD
connect    @pending.flop SCD $scan_in
disconnect @report.flop  SCD
connect    @report.flop  SCD eco_restart_pending_n
connect    $scan_next    SCD eco_restarted
