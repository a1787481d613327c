# METAL-ONLY ECO DRY RUN: STATUS BIT 5, SYNCHRONIZED
# u_coord_in.synced goes into the status snapshot as status_data[34], which
# the ring node's shadow takes as status_shadow[34] and reads as STATUS bit 5.
# Both new registers are spare flops, which hold the register's value and
# give only its inverse at QN. Their clears come from the enables that the
# other 34 bits of each register already use, which are low in reset.

# CORE SIDE, CLK
# status_data[34] <= handshake_clear ? 0 : status_send ? synced : status_data[34]
# load_or_clear is handshake_clear | status_send, hold its inverse.
tap load_or_clear _46530_/Y
tap hold _46529_/Y
tap not_clear _46376_/Y
tap synced_n u_coord_in.synced$_DFFE_PP_/QN

cell u_core_config.status_data[34]$_DFFE_PP_ flop clock=clk D=status_data_34_next QN=status_data_34_n
cell dry_status_data_34 inv A=status_data_34_n Y=status_data_34
cell dry_clear inv A=not_clear Y=clear
cell dry_synced_taken nor2 A=clear B=synced_n Y=synced_taken
cell dry_status_data_34_next ao22 A1=load_or_clear A2=synced_taken B1=hold B2=status_data_34 Y=status_data_34_next

# RING SIDE, RING_CLK
# status_shadow[34] <= shadow_load ? status_data[34] : shadow_hold ? status_shadow[34] : 0
# Both enables are low while either reset is seen (the other shadow bits' AO22s).
tap shadow_hold _46134_/Y
tap shadow_load _46132_/Y

cell u_ring_node.status_shadow[34]$_DFFE_PP_ flop clock=ring_clk D=shadow_34_next QN=shadow_34_n
cell dry_shadow_34 inv A=shadow_34_n Y=shadow_34
cell dry_shadow_34_next ao22 A1=shadow_hold A2=shadow_34 B1=shadow_load B2=status_data_34 Y=shadow_34_next

# READ OF STATUS BIT 5
# Bit 5 of the read byte, _46103_'s output, is replaced by itself or
# (address STATUS and byte 0 and status_shadow[34]); STATUS reads 0 there today.
tap not_status _46011_/Y
tap not_byte0 _46021_/Y
tap not_read5 _46102_/Y

cell dry_status_byte0 nor2 A=not_status B=not_byte0 Y=status_byte0
cell dry_synced_read_n nand2 A=status_byte0 B=shadow_34 Y=synced_read_n
cell dry_read5 nand2 A=not_read5 B=synced_read_n Y=read5
connect _46104_/A1 read5
