# One read data flop of the camera FIFO with its SCE pin on a net of its own
set block [ord::get_db_block]
set flop [$block findInst {u_cam_fifo.rd_data\[24\]$_DFFE_PP_}]
set sce [$flop findITerm SCE]
$sce disconnect
$sce connect [odb::dbNet_create $block scan_enable_cut]
