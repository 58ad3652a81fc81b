# Proof that a mutated copy of one RTL file changes none of the compared signals of a level
yosys -import

set out $env(PROOF_DIR)
set top $env(PROOF_TOP)
set boxes $env(PROOF_BOXES)
set files $env(PROOF_FILES)
set original $env(PROOF_ORIGINAL)
set copy $env(PROOF_COPY)
set free $env(PROOF_FREE)
set compared $env(PROOF_COMPARED)
set held $env(PROOF_HELD)
set unmatched $env(PROOF_UNMATCHED)
set steps $env(PROOF_STEPS)

# One version of the level, cut down to the cone of the compared signals. A free signal becomes an
# input that may take any value in every cycle, so the proof covers whatever drives it.
proc load_version {name files} {
  global out top boxes free compared held unmatched
  yosys design -reset
  yosys read_verilog -sv -lib $boxes
  yosys read_slang --top $top --single-unit --ignore-timing --ignore-assertions {*}$files
  yosys hierarchy -top $top
  yosys proc
  yosys flatten

  foreach hold $held {
    lassign [split $hold =] port value
    yosys select -assert-count 1 i:$port
    yosys delete -port w:$port
    yosys connect -set $port $value
  }

  foreach wire [concat $free $compared $unmatched] {
    yosys select -assert-count 1 w:$wire
  }
  yosys delete -port o:*
  foreach wire $free {
    yosys expose -input w:$wire
  }
  foreach wire $compared {
    yosys expose w:$wire
  }
  yosys opt_clean -purge
  yosys memory
  yosys opt -fast
  yosys tee -q -o $out/$name.cells.txt stat
  yosys tee -q -o $out/$name.registers.txt select -list t:\$*dff*

  # The solver steps every register at once, so all that are left must share one clock
  yosys tee -q -o $out/$name.clocks.txt select -list t:\$*dff* %ci1:+\[CLK\] w:* %i
  yosys select -assert-count 1 t:\$*dff* %ci1:+\[CLK\] w:* %i

  # Clears act at clock steps. Each one here comes from a reset synchronizer or the lane's reset
  # register, which hold it across a clk_smp edge and release it at one.
  yosys async2sync
  yosys rename $top $name
  yosys design -save $name
}

load_version gold $files
load_version mutant [lmap file $files {expr {$file eq $original ? $copy : $file}}]
yosys design -copy-from gold -as gold gold

# Every signal that has one name in both versions must agree, the mutated registers aside. The
# induction step then assumes the versions equal in all other state for its whole length.
set file [open $out/unmatched.txt w]
puts $file [join $unmatched \n]
close $file
yosys equiv_make -make_assert -blacklist $out/unmatched.txt gold mutant equiv
yosys hierarchy -top equiv
yosys tee -q -o $out/equiv.cells.txt stat
yosys select -assert-min 1 t:\$assert
yosys sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps $steps -show-inputs equiv
