a7d0795b04d444168608c7a5851ebec7bfe627c3505dd37758e9eaeba90e7243  rtl/files.f
74320192805a89274ecb580c62ca8d33bcc8e31e51b0b93afa7d92567efb2447  rtl/ragwort_dis.sv
67fababee2ae9fb56e062c217c974499ef47a2c8c77fc223765be7775acb115f  rtl/ragwort_pkg.sv
147e5d1218a59fdac444638869719a049657a1c406e24150eeaac84674d9313a  rtl/rg_clock_gate.sv
72d0e415331ee7ec2f559e65e4072fca1cc2ec61b974e018de0ad0c34d16a40d  rtl/rg_cmd.sv
60a30fc3dd1ef11db36973c87ebacabc7a51a42933ebe0fd48f82180c7c62c1d  rtl/rg_conn.sv
1367cb85f94449014ba2b5517700af350b72df515cbd04d609d798c2a16751a0  rtl/rg_crc16.sv
14c822610a0b774b09e4bbcae2a4ef334d80f50f3953c6c95d0ca66cf879aef2  rtl/rg_crc32c.sv
d416c5c935e41d6c556eb97261c4e1d8b89a9996493428eac0060549c23ae34a  rtl/rg_ddg.sv
38e8348a58b27ad39c89db439761c8ee1e1294bfac9fa8041ad1aa333d01e4ba  rtl/rg_dif.sv
1a801e99cea632cd1d59ea524b159b0282a63ca9cc086b12e8f6350a894b84d0  rtl/rg_event_counter.sv
63f5004c3b69746e33b55e0e3671b5ce768be616f803b93803b44330ee81c3bb  rtl/rg_frm.sv
31201940e98711fee5582c37ad66b56f9a028019eb5da65426ff58d1e5cf23d6  rtl/rg_hdg.sv
6e6b0175b599a8ba173702dae60afdd109c33e7c487046c2da9cedefe1d46cf2  rtl/rg_hdr.sv
18ed056f526190f60c32615fd45e9f0d51a4577bc709dffd4866cdbf26bd507a  rtl/rg_host.sv
aa941b96b07fc85857cc218edc75d54240b5ed969df5ff578b5b7eee9111171e  rtl/rg_marker.sv
9c1244bd69c95a3402c7a1a2d5883b1ebbda1f0beec4cd496dd051c3d68ae1eb  rtl/rg_mbist.sv
41a45cdf1b51194291f646b576a0101977f8f28dfd74895e3b8f1e354b892f91  rtl/rg_rbuf.sv
37241233216c9bd853d1a9dc0e88cb91437451b446efbb3ee5a0ee0f340f7209  rtl/rg_regs.sv
90c2c66f7b556628217734cca14c13042b5c7d2c173afe85842cd6c8cf1dc1b4  rtl/rg_regs_core.sv
f8c3f38c0a5fce9d46291166af140a3bc4e5a8f416bf586e7214628ebc6d9b16  rtl/rg_regs_fab.sv
df2df4589e2986c49252d6365a164b62b84424f210681a3ccece6968fbff65aa  rtl/rg_reset_sync.sv
8b360dbb6b4f229d693180ac073d54a5cd1a0a21034053f0afffbe33e1d433eb  rtl/rg_revision.sv
67893b7b927590167c36fc5763c4bb01a8556c68322d6b6299c3f369be58a01f  rtl/rg_rtx.sv
8987ac9b5cc021dbcb63cbf89c075cd94b1b5696fcf8106e6c71dee98c03ba99  rtl/rg_seg.sv
9b3e23bfd275164e8984c3ccf69a809c30b1979e5a868a35c707f7d10da03d77  rtl/rg_skid.sv
482d0fb73f03b1b6c78d7c730516928ba0c16f646949073faf53528e8ecc70dd  rtl/rg_sram_256x32.sv
df00cb3e5cb5f529e8e7264689bb87b5503b42471b003c9caf3a359ae24ffbb6  rtl/rg_sram_256x64.sv
94bc15ac270ea296e491b2c466bdb7905194c607d87b42ad73602bd6c9c36dd2  rtl/rg_sync.sv
