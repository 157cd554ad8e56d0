file,bytes,sha256,commit
abstract_paths_FF.txt,57847,3d2bb46f29c5003cfb18a5f7f39f7df075a32e4525f934439671664fd16cc69c,05f332ee67a942a476b6cf4a86cd84163705a532
abstract_paths_SS.txt,58450,7d0edb73401d5999ae46ebb00b7d6841263d5dfc15b6b4473695f3dc5c847c88,05f332ee67a942a476b6cf4a86cd84163705a532
abstract_vs_flat.csv,4002,b4549a7cd421ab8738e6ca9b9d0f74320bba43dc81a1095948fb97e7c910b97b,05f332ee67a942a476b6cf4a86cd84163705a532
abstract_vs_flat.txt,7142,ba7643e16a2686e5c4c0d6d17443bb4f7876d184ff5c13f901bee3bddc9a2b26,05f332ee67a942a476b6cf4a86cd84163705a532
build_view_paths_FF.txt,57847,9cef26d035f8af3dc4624ac9a4d5ab52c69dc137316aaf7a4a88178fe90bb7e6,05f332ee67a942a476b6cf4a86cd84163705a532
build_view_paths_SS.txt,58450,797ffa31c0670e55047dac11690a4565f4320b11f595005f5293f118470f1ab9,05f332ee67a942a476b6cf4a86cd84163705a532
flat/annotation_func_FF.txt,98959,58fb2d30e353124d778e4ee053ee04d60627fdca4f69af575372ad519861478d,05f332ee67a942a476b6cf4a86cd84163705a532
flat/annotation_func_SS.txt,98959,58fb2d30e353124d778e4ee053ee04d60627fdca4f69af575372ad519861478d,05f332ee67a942a476b6cf4a86cd84163705a532
flat/annotation_shift_FF.txt,98959,58fb2d30e353124d778e4ee053ee04d60627fdca4f69af575372ad519861478d,05f332ee67a942a476b6cf4a86cd84163705a532
flat/annotation_shift_SS.txt,98959,58fb2d30e353124d778e4ee053ee04d60627fdca4f69af575372ad519861478d,05f332ee67a942a476b6cf4a86cd84163705a532
flat/exceptions_func.tcl,364,4adcd37134675affca5e9e27b7dc6a23f7ec1269c0750db4c79317615c347ef1,05f332ee67a942a476b6cf4a86cd84163705a532
flat/exceptions_shift.tcl,364,4adcd37134675affca5e9e27b7dc6a23f7ec1269c0750db4c79317615c347ef1,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing.csv,1737,da526e86ff8b17815e43b17d4285dd8077551f949555db6fd2b7f171932afc88,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_func_FF.log,8691,e5ccdc0265eed1136a4507a85589b5f2c37c06fd1265ac4d7661ca2d921b76f8,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_func_FF.md,7845,137af61fd84aa80f4e571bcf4535bf2366eef1de24e4482e3a754fa99b4a21c1,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_func_FF.rec,100666,6e6f8f99bd09bac6c89a5ca26a50c54f6f672ab44495058c1426e5ec358a8bb6,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_func_SS.log,8698,3022489f32188c4ea5fc34b7fdabcdd0a8e2e49e3ad8704cb56c077023acb583,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_func_SS.md,7874,93996e76ccd1d86fd5e19150ee9735b1b70847d4d4e231e2300be27b6734b1eb,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_func_SS.rec,101753,4d0eda6ef09af26f6e853e2e44d0c7e616f2e157d6ed200d356aa4d89815eeed,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_shift_FF.log,5512,3b8912a827fcd37b6eaff177fdd68adf777ca2635bf6158f5d4319bf3a511272,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_shift_FF.md,8062,31aaa2dc24203219a96f0dd0b5a335362ea09f41aa8421fb49f09c5a660d090e,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_shift_FF.rec,100657,20ae206d9cc53ecfc003062bf0452e7211602054aca70952f99d09799ea70818,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_shift_SS.log,5518,f239767941d97ee8b70fddb968cf89aa75b731ca5bffcbb611ff34fc17a7fd63,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_shift_SS.md,7929,819981397fe28078dcd65efb9850279e0604ca20fb21b482152dfbbe65a796a1,05f332ee67a942a476b6cf4a86cd84163705a532
flat/flat_timing_shift_SS.rec,101714,090a2d9f314dab8ef3e3049005a051073b9146735c74c4208f9b1fb74158bc40,05f332ee67a942a476b6cf4a86cd84163705a532
flat/paths_func_FF.txt,115628,4082275c0d6ea7de6c0bd14306027b8d0b56b268226aa302c47a7a72d8004b79,05f332ee67a942a476b6cf4a86cd84163705a532
flat/paths_func_SS.txt,116132,669f59b59f95c77d8922c1a2503277202d0ef4c2eaa8b74cb481206cc1f9d491,05f332ee67a942a476b6cf4a86cd84163705a532
flat/paths_shift_FF.txt,111667,aa678f0234e8837fcb7900de4332a0dc2b7a068cebc502f85210952a8bcc585e,05f332ee67a942a476b6cf4a86cd84163705a532
flat/paths_shift_SS.txt,111508,862b218011599c4d86001d253cb8d8dce444108a09bfdcd68e3fbee4bbe54c6f,05f332ee67a942a476b6cf4a86cd84163705a532
fmu_top/fmu_top.gds,66036388,87e1dadb529515a4b29d17ab74dc7548e00df38de943b599e1beca796db092be,05f332ee67a942a476b6cf4a86cd84163705a532
fmu_top/fmu_top.lef,290225,638ba729f3037800643cd8f720bf872a4fff0fc31e25c7b58fa467cbdb65a885,05f332ee67a942a476b6cf4a86cd84163705a532
fmu_top/fmu_top.v,3944025,4e125be0f4eae61dc3f913dc549dbceaa0d229782301b8dbf3319c0054b4f6a7,05f332ee67a942a476b6cf4a86cd84163705a532
fmu_top/fmu_top_FF.lib,348253,c630dbdeae186a7f8c01d5e0eb6be7b1fceb0aa95ffb7a457bfb94304763e34b,05f332ee67a942a476b6cf4a86cd84163705a532
fmu_top/fmu_top_FF.spef,24544759,09350fc8c4aee2c28cdb838be7365cb89d1f59c814c9d867c1a7d534ef037895,05f332ee67a942a476b6cf4a86cd84163705a532
fmu_top/fmu_top_SS.lib,348871,e843eb6aaf4aa0c5dac8f693c63182142636cfb09d4a8d9f7fff457d083709ac,05f332ee67a942a476b6cf4a86cd84163705a532
fmu_top/fmu_top_SS.spef,24544759,09350fc8c4aee2c28cdb838be7365cb89d1f59c814c9d867c1a7d534ef037895,05f332ee67a942a476b6cf4a86cd84163705a532
fmu_top/fmu_top_func.sdc,187006,087b882c5564e761957d8a8c1d9dec23659679f01f17ce1c2504595e6ba8513c,05f332ee67a942a476b6cf4a86cd84163705a532
fmu_top/fmu_top_shift.sdc,181107,3edcab9664b4cdd37e946e4a42115002b34d0b0cf9984ef5847fb09174c03a5f,05f332ee67a942a476b6cf4a86cd84163705a532
rc_corners.txt,292,d96d3085fc3f11452dc67994d988746565c243bc9bff1f55b13029b8c01f797c,05f332ee67a942a476b6cf4a86cd84163705a532
rule_slice/rule_slice.gds,32884452,367d5307371667c7e0737e4a4db3499ff4557625a43dfd6d1f60cd93e1238a07,05f332ee67a942a476b6cf4a86cd84163705a532
rule_slice/rule_slice.lef,108203,c8ec0c611466e583294bf301721e07eb15130688436abaf5ecf396529e1a6ca6,05f332ee67a942a476b6cf4a86cd84163705a532
rule_slice/rule_slice.v,2161471,558d838bfee94f781cc5ef4206607706732608d45aab6d42c5cb6a0e36a95006,05f332ee67a942a476b6cf4a86cd84163705a532
rule_slice/rule_slice_FF.lib,283114,1b448fb08215ca64575a0b799e3e29c98439740d2150525bd98263f81baf6a8d,05f332ee67a942a476b6cf4a86cd84163705a532
rule_slice/rule_slice_FF.spef,33057362,0bf02fd14448f3b0eb92a9b9e1cfed463ef7dd16f29ac71a3720a81ca51fb9a2,05f332ee67a942a476b6cf4a86cd84163705a532
rule_slice/rule_slice_SS.lib,283228,f46678f0135a22d5b270b3b3490ae1c750d1332f265f88d4a5b9436be9dfa933,05f332ee67a942a476b6cf4a86cd84163705a532
rule_slice/rule_slice_SS.spef,33057362,0bf02fd14448f3b0eb92a9b9e1cfed463ef7dd16f29ac71a3720a81ca51fb9a2,05f332ee67a942a476b6cf4a86cd84163705a532
rule_slice/rule_slice_func.sdc,392816,572009ae95254a378a238480721dab0515a97e1cc323c3669ad8a746cf05e217,05f332ee67a942a476b6cf4a86cd84163705a532
rule_slice/rule_slice_shift.sdc,391094,1c29724b2f64a1eccfdefeca081c9b8cf59cac648fcf0e2679817c7a1239380e,05f332ee67a942a476b6cf4a86cd84163705a532
