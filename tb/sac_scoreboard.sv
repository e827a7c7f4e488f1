// Reference-model scoreboard

package sac_score_pkg;

  import sac_ref_pkg::*;

  // The block leaves reset at the second or third edge after the release, so one model runs for
  // each case and the run fails only when both disagree with the block.
  class sac_scoreboard;

    sac_ref_model models[$];
    sac_ref_model dead[$];
    string errors[$];
    bit failed;
    string survivor;

    function new();
      failed = 0;
      survivor = "";
    endfunction

    function void start(int release_cycle, config_t cfg);
      sac_ref_model model;
      models.delete();
      dead.delete();
      for (int edge_count = 2; edge_count <= 3; edge_count++) begin
        model = new($sformatf("out of reset at edge %0d", edge_count), release_cycle + edge_count, cfg);
        void'($value$plusargs("trace_from=%d", model.trace_from));
        void'($value$plusargs("trace_to=%d", model.trace_to));
        models.push_back(model);
      end
    endfunction

    function void stop();
      if (models.size() > 0) survivor = models[0].label;
      models.delete();
      dead.delete();
    endfunction

    function bit active();
      return models.size() > 0;
    endfunction

    function void put(int cycle, port_t value);
      sac_ref_model keep[$];
      if (models.size() == 0) return;
      keep.delete();
      foreach (models[i]) begin
        models[i].put(cycle, value);
        if (models[i].error_total == 0) keep.push_back(models[i]);
        else dead.push_back(models[i]);
      end
      models = keep;
      if (models.size() == 0) begin
        failed = 1;
        foreach (dead[i]) begin
          foreach (dead[i].errors[j]) errors.push_back(dead[i].errors[j]);
        end
        dead.delete();
      end
    endfunction

    function void set_config(int cycle, config_t cfg);
      foreach (models[i]) models[i].set_config(cycle, cfg);
    endfunction

    function void apb_reset(int cycle, int step, config_t sent);
      foreach (models[i]) models[i].apb_reset(cycle, step, sent);
    endfunction

    function void apb_release_loaded(int cycle);
      foreach (models[i]) models[i].apb_release_loaded(cycle);
    endfunction

    function void age_window(int old_limit, int new_limit);
      foreach (models[i]) models[i].age_window(old_limit, new_limit);
    endfunction

    function sac_ref_model lead();
      if (models.size() == 0) return null;
      return models[0];
    endfunction

    function bit idle();
      if (models.size() == 0) return 1;
      return models[0].idle();
    endfunction

  endclass

endpackage
